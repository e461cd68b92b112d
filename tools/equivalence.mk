# EQUIVALENCE
# eqcheck proves the placed netlist (scan flops swapped, chains stitched) equal to the RTL in two
# jobs, see tools/README.rst. It refuses a path through a link, so it runs in the real path of
# build/eq.
EQUIVALENCE_DIR = build/eq

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.def
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(RESULTS)/3_place.odb $(FILE_LIST) $(EQUIVALENCE_DIR)

# HAND-OFF NETLIST
# The same two jobs on the views' netlist, as written from the sign-off database.
VIEWS_EQUIVALENCE_DIR = build/eq-views

.PHONY: views-equivalence
views-equivalence:
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(VIEWS_DIR)/callanish.v $(FILE_LIST) $(VIEWS_EQUIVALENCE_DIR)
