# EQUIVALENCE
# eqcheck proves the placed netlist (scan flops swapped, chains stitched) equal to the RTL in two
# jobs, see tools/README.rst. It refuses a path through a link, so it runs in the real path of
# build/eq.
EQUIVALENCE_DIR = build/eq

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.def
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(RESULTS)/3_place.odb $(FILE_LIST) $(EQUIVALENCE_DIR)
