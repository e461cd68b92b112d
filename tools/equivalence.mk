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

# AGAINST RELEASE 2.1
# The same two jobs on the placed netlist against the RTL of release 2.1, taken from its commit.
# Registers behind a closed gate may hold a value that 2.1 changes and nothing reads, which a
# register-by-register proof cannot follow; such a job ends without a proof and is listed open.
RELEASE_2_1 = 911c6e9
RELEASE_2_1_RTL = build/rtl-2.1
RELEASE_2_1_EQUIVALENCE_DIR = build/eq-2.1

.PHONY: equivalence-2.1
equivalence-2.1: $(RESULTS)/3_place.def
	rm -rf $(RELEASE_2_1_RTL) && mkdir -p $(RELEASE_2_1_RTL)
	git archive $(RELEASE_2_1) rtl | tar -x -C $(RELEASE_2_1_RTL)
	sed 's|^rtl/|$(RELEASE_2_1_RTL)/rtl/|' $(RELEASE_2_1_RTL)/rtl/files.f > $(RELEASE_2_1_RTL)/files.f
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(RESULTS)/3_place.odb $(RELEASE_2_1_RTL)/files.f \
	  $(RELEASE_2_1_EQUIVALENCE_DIR)
