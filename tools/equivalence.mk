# EQUIVALENCE
# eqcheck proves the placed netlist (scan flops swapped, chains stitched) equal to the RTL in two
# jobs, see tools/README.rst. It refuses a path through a link, so it runs in the real path of
# build/eq.
EQUIVALENCE_DIR = build/eq

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.def
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" SYNTH_TOOL="$(SYNTH_TOOL)" \
	  REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(RESULTS)/3_place.odb $(FILE_LIST) $(EQUIVALENCE_DIR)

# HAND-OFF NETLIST
# The same two jobs on the views' netlist, as written from the sign-off database.
VIEWS_EQUIVALENCE_DIR = build/eq-views

.PHONY: views-equivalence
views-equivalence:
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" SYNTH_TOOL="$(SYNTH_TOOL)" \
	  REFERENCE_RUN="$(REFERENCE_RUN)" \
	  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tools/eqcheck.sh $(VIEWS_DIR)/callanish.v $(FILE_LIST) $(VIEWS_EQUIVALENCE_DIR)

# AGAINST RELEASE 2.1
# The placed netlist, and the 2.2 RTL as synthesized, proved against the RTL of release 2.1 taken from
# its commit, with every SRAM macro of both designs behind its shell and both jobs starting from the
# reset. The whole chip gets EQUIVALENCE_2_1_BUDGET seconds of wall clock for each job. Runs outside CI.
RELEASE_2_1 = 911c6e9
RELEASE_2_1_RTL = build/rtl-2.1
RELEASE_2_1_EQUIVALENCE_DIR = build/eq-2.1
EQUIVALENCE_2_1_BUDGET = 1800
EQUIVALENCE_2_1_ENV = THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" \
  SYNTH_TOOL="$(SYNTH_TOOL)" SYNTH_RUN="$(SYNTH_RUN)" REFERENCE_RUN="$(REFERENCE_RUN)" \
  EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" SRAM_SHELLS=1

# The commit fixes the copy's content, so a complete copy is kept; files.f is written last.
.PHONY: rtl-2.1 equivalence-2.1 equivalence-2.1-units equivalence-2.1-cases
rtl-2.1: $(RELEASE_2_1_RTL)/files.f

$(RELEASE_2_1_RTL)/files.f:
	rm -rf $(RELEASE_2_1_RTL) && mkdir -p $(RELEASE_2_1_RTL)
	git archive $(RELEASE_2_1) rtl | tar -x -C $(RELEASE_2_1_RTL)
	sed 's|^rtl/|$(RELEASE_2_1_RTL)/rtl/|' $(RELEASE_2_1_RTL)/rtl/files.f > $@.part && mv $@.part $@

equivalence-2.1: $(RESULTS)/3_place.def $(NETLIST) rtl-2.1
	status=0; \
	  echo "placed netlist against the 2.1 RTL"; \
	  $(EQUIVALENCE_2_1_ENV) EQUIVALENCE_BUDGET=$(EQUIVALENCE_2_1_BUDGET) tools/eqcheck.sh $(RESULTS)/3_place.odb \
	    $(RELEASE_2_1_RTL)/files.f $(RELEASE_2_1_EQUIVALENCE_DIR)/placed || status=1; \
	  echo "2.2 RTL, synthesized, against the 2.1 RTL"; \
	  $(EQUIVALENCE_2_1_ENV) EQUIVALENCE_BUDGET=$(EQUIVALENCE_2_1_BUDGET) tools/eqcheck.sh $(NETLIST) \
	    $(RELEASE_2_1_RTL)/files.f $(RELEASE_2_1_EQUIVALENCE_DIR)/rtl || status=1; \
	  exit $$status

# SEEN TO FAIL
# Each case of tests/cases/equivalence_2_1 patches a copy of the 2.2 RTL, and the proof must end
# NOT-EQUIVALENT on it, while the copy without a patch must end EQUIVALENT.
EQUIVALENCE_2_1_CASES_BUDGET = 400

equivalence-2.1-cases: rtl-2.1
	$(EQUIVALENCE_2_1_ENV) EQUIVALENCE_BUDGET=$(EQUIVALENCE_2_1_CASES_BUDGET) CASE_JOBS=3 \
	  tools/equivalence_cases.sh tests/cases/equivalence_2_1 $(RELEASE_2_1_RTL)/files.f build/eq-2.1-cases

# UNIT BY UNIT
# Each gated unit of the 2.2 RTL against its 2.1 copy, under the same shells, each with its own budget.
EQUIVALENCE_2_1_UNIT_BUDGET = 600

equivalence-2.1-units: rtl-2.1
	$(EQUIVALENCE_2_1_ENV) EQUIVALENCE_BUDGET=$(EQUIVALENCE_2_1_UNIT_BUDGET) \
	  tools/equivalence_units.sh $(RELEASE_2_1_RTL)/rtl rtl build/eq-2.1-units

# Each faulty copy on the unit that it changes.
.PHONY: equivalence-2.1-unit-cases
equivalence-2.1-unit-cases: rtl-2.1
	$(EQUIVALENCE_2_1_ENV) EQUIVALENCE_BUDGET=$(EQUIVALENCE_2_1_UNIT_BUDGET) \
	  tools/equivalence_unit_cases.sh tests/cases/equivalence_2_1 $(RELEASE_2_1_RTL)/rtl build/eq-2.1-unit-cases

# THE HOST BYTES
# The RTL with the tables-valid flags kept through a BIST run (case f) against the placed netlist:
# the functional job as it was before release 2.2.1 passes it, and the job with the link's bytes must
# not. Runs outside CI.
EQUIVALENCE_GAP_DIR = build/eq-host-bytes

.PHONY: equivalence-host-bytes
equivalence-host-bytes: $(RESULTS)/3_place.def
	rm -rf $(EQUIVALENCE_GAP_DIR)/copy && mkdir -p $(EQUIVALENCE_GAP_DIR)/copy
	cp -r rtl $(EQUIVALENCE_GAP_DIR)/copy/rtl
	cd $(EQUIVALENCE_GAP_DIR)/copy && patch -p1 < $(CURDIR)/tests/cases/equivalence_2_1/f_tables_valid_kept.patch
	sed 's|^rtl/|$(EQUIVALENCE_GAP_DIR)/copy/rtl/|' rtl/files.f > $(EQUIVALENCE_GAP_DIR)/copy/files.f
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" SYNTH_TOOL="$(SYNTH_TOOL)" \
	  REFERENCE_RUN="$(REFERENCE_RUN)" EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" HOST_BYTES=0 \
	  tools/eqcheck.sh $(RESULTS)/3_place.odb $(EQUIVALENCE_GAP_DIR)/copy/files.f $(EQUIVALENCE_GAP_DIR)/before \
	  > $(EQUIVALENCE_GAP_DIR)/before.log 2>&1; cat $(EQUIVALENCE_GAP_DIR)/before.log
	THREADS=$(THREADS) FARROW_TAPS=$(FARROW_TAPS) PNR_RUN="$(PNR_RUN)" SYNTH_TOOL="$(SYNTH_TOOL)" \
	  REFERENCE_RUN="$(REFERENCE_RUN)" EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" HOST_BYTES=1 \
	  tools/eqcheck.sh $(RESULTS)/3_place.odb $(EQUIVALENCE_GAP_DIR)/copy/files.f $(EQUIVALENCE_GAP_DIR)/after \
	  > $(EQUIVALENCE_GAP_DIR)/after.log 2>&1; cat $(EQUIVALENCE_GAP_DIR)/after.log
	grep -q '^PASS functional:' $(EQUIVALENCE_GAP_DIR)/before.log
	grep -q '^FAIL functional:' $(EQUIVALENCE_GAP_DIR)/after.log
	@echo "the functional job passed the faulty copy before release 2.2.1 and does not pass it with the link's bytes"
