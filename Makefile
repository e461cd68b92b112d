include tools/tools.mk

SHELL = /bin/bash

# BUILD FOLDER
# A fresh checkout has none, so it is made here as a plain folder. A link that a developer has set
# up in its place is left alone.
$(shell test -e build || test -L build || mkdir build)

# SPEED GRADE
# One layout is built at the 125 MHz grade and signed off at both grades. Scripts that read the mode
# SDCs without a grade file of their own take the grade from SPEED_GRADE.
FLOW_GRADE = 125
export SPEED_GRADE = $(FLOW_GRADE)

FILE_LIST ?= rtl/files.f
FARROW_TAPS ?=
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/callanish/base
STAMPS = $(FLOW_DIR)/stamps
NETLIST = $(SYNTH_DIR)/callanish.v

RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FILE_LIST) 2>/dev/null)
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
  PROJECT_DIR=$(CURDIR)

.PHONY: all synth floorplan place check flow-cases ci ci-signoff unit gate-faults ci-early signoff FORCE
all: signoff_db views picture

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@scripts/content_stamp $@ $(FILE_LIST) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk

$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)/run
	$(SYNTH_RUN) $(SYNTH_DIR)/run $(FILE_LIST) constraints/func.sdc $(FARROW_TAPS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cmp -s $(SYNTH_DIR)/run/callanish.v $@ || cp $(SYNTH_DIR)/run/callanish.v $@
	python3 scripts/count_cells.py $@ | tee $(SYNTH_DIR)/cell_count.txt

# FLOORPLAN
# Pad ring, scan flop swap, macros, rows and power grid. Each stage leaves its database and a DEF.
FLOORPLAN_SCRIPTS = $(addprefix flow/,config.mk sdc_match_check.tcl floorplan.tcl pad_ring.tcl floorplan_post.tcl scan_swap.tcl \
  scan_common.tcl constraint_check.tcl macro_place.tcl macro_check.tcl rows.tcl power_grid.tcl supply_check.tcl)

floorplan: $(RESULTS)/2_floorplan.def

# A stage's stamp is written after its inputs are built, so that it hashes their content and not
# their absence.
$(STAMPS)/floorplan: $(NETLIST) FORCE
	@scripts/content_stamp $@ $(NETLIST) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) tools/tools.mk

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan $(NETLIST)
	$(FLOW) do-yosys do-1_synth do-floorplan
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn; do \
	  STAGE_ODB=$(RESULTS)/$$stage.odb STAGE_DEF=$(RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null || exit 1; \
	done
	cp $(RESULTS)/2_4_floorplan_pdn.def $@

# PLACEMENT
# Global placement, scan chains stitched by placement, repair and detailed placement.
PLACE_SCRIPTS = $(addprefix flow/,config.mk global_place_post.tcl sram_readers.tcl clock_gate_place.tcl scan_stitch.tcl revision_place.tcl spare_cells.tcl \
  constraint_check.tcl)

place: $(RESULTS)/3_place.def

$(STAMPS)/place: $(RESULTS)/2_floorplan.def FORCE
	@scripts/content_stamp $@ $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) tools/tools.mk

$(RESULTS)/3_place.def: $(STAMPS)/place $(RESULTS)/2_floorplan.def
	$(FLOW) do-place
	for stage in 3_3_place_gp 3_place; do \
	  STAGE_ODB=$(RESULTS)/$$stage.odb STAGE_DEF=$(RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null || exit 1; \
	done

FORCE:

# CHECKS
# The placed design and the flow settings against the floorplan and scan targets.
check: $(RESULTS)/3_place.def
	python3 checks/layout_check.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/scan_chains.tsv
	sh tests/layout_check/test_bad_case.sh
	sh tests/layout_check/test_revision_apart.sh $(RESULTS)/3_place.def $(RESULTS)/scan_chains.tsv
	$(MAKE) --no-print-directory spare-report spare-report-bad strict-antenna-cases ring-drc-cases
	PLACED_ODB=$(RESULTS)/3_place.odb $(PNR_RUN) flow/placed_timing.tcl > $(FLOW_DIR)/placed_timing.txt
	grep -E '^(wns|tns|worst)' $(FLOW_DIR)/placed_timing.txt

# PICTURE
runs/placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	PLACED_DEF=$(RESULTS)/3_place.def PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log

# FLOW FAILURE CASES
# Bad constraints, macro placements and supplies, each rerun from the good floorplan through the
# stages that read it, must stop the flow with the check's own message.
flow-cases: $(RESULTS)/2_floorplan.def
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) THREADS=$(THREADS) \
	  tests/flow/run_bad_cases.sh $(RESULTS) build/ci-flow-cases

# UNIT TESTS
# Two benches build at a time, each with two threads.
UNITS = $(patsubst tests/unit/%/Makefile,%,$(wildcard tests/unit/*/Makefile))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	@mkdir -p build/unit/$*
	$(MAKE) --no-print-directory -C tests/unit/$* THREADS=2

# Each gating bench must fail with every gate's enable forced low, forced high and shut one cycle
# early. The clock gate test-pin check must fail on its bad netlists.
GATED_UNITS = $(patsubst tests/unit/%/Makefile,%,$(shell grep -l '^gate-faults:' tests/unit/*/Makefile))

gate-faults: $(addprefix gate-faults-,$(GATED_UNITS))
	$(MAKE) --no-print-directory -f checks/checks.mk clock-gate-pins-bad
	@echo "gate faults caught in $(words $(GATED_UNITS)) units"

gate-faults-%:
	@mkdir -p build/unit/$*
	$(MAKE) --no-print-directory -C tests/unit/$* gate-faults THREADS=2

# CONTINUOUS INTEGRATION
# The steps run in order and stop at the first failure. Each writes its log to build/ci-logs, and
# the last line counts the steps.
SIGNOFF = signoff run signoff/callanish.toml
SIGNOFF_125 = signoff run signoff/callanish_125.toml
CI_STEPS = ci-signoff unit streams-rtl gate-faults place check flow-cases equivalence ci-early
CI_LOGS = build/ci-logs

# The bench runs at both grades, and the mutants and coverage at 117.5 MHz. The two runs go side by
# side to keep CI within its time. The layout is built at 125 MHz, so its early run reads that grade.
ci-signoff:
	status=0; \
	  $(SIGNOFF_125) --only lock,design,bench -j 4 --out build/signoff-ci-125 > build/signoff-ci-125.log 2>&1 & other=$$!; \
	  $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci || status=1; \
	  wait $$other || status=1; cat build/signoff-ci-125.log; exit $$status

ci-early: $(RESULTS)/3_place.def
	$(SIGNOFF_125) --early $(RESULTS)/3_place.def --out build/signoff-early

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log $(CI_LOGS)/summary.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if [ $$step = unit ] || [ $$step = gate-faults ]; then jobs="-j 2 -O"; else jobs=""; fi; \
	  if $(MAKE) --no-print-directory $$jobs $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s): $$(grep -v '^make' $(CI_LOGS)/$$step.log | tail -1)"; \
	  else \
	    failed=$$((failed + 1)); \
	    tail -40 $(CI_LOGS)/$$step.log; \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s), log $(CI_LOGS)/$$step.log"; \
	    break; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/summary.txt; \
	[ $$failed -eq 0 ]

# OTHER TARGETS
include tools/equivalence.mk
include flow/backend_targets.mk
include flow/eco_function.mk
include flow/spares.mk
include tools/eco_metal.mk
include flow/eco_metal.mk
include eco/trial.mk
include checks/checks.mk
include checks/equivalence/proof.mk
include tests/handoff/handoff.mk
include tests/resets/resets.mk
include tests/streams/streams.mk
include flow/handoff/handoff.mk

# SIGN-OFF
# Every stage to the filled GDS, the hand-off views and descriptions, then the whole sign-off run of
# each speed grade on the same layout, the own checks (the skew check reads each run's extraction),
# the read-back of the views against each grade's slacks, the descriptions' read-back, and the scan,
# BIST and chip-level reset runs on the hand-off netlist. The two sign-off runs go side by side, and
# the hand-off runs three at a time. Each step always runs, and any failing fails the target.
SIGNOFF_OUT = build/signoff-all
SIGNOFF_OUT_125 = build/signoff-all-125

signoff: $(START_SIGNOFF_ODB) signoff_db views picture handoff-files
	status=0; \
	  $(SIGNOFF) -j 7 --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & first=$$!; \
	  $(SIGNOFF_125) -j 7 --out $(SIGNOFF_OUT_125) > $(SIGNOFF_OUT_125).log 2>&1 & second=$$!; \
	  wait $$first || status=1; wait $$second || status=1; cat $(SIGNOFF_OUT).log $(SIGNOFF_OUT_125).log; \
	  $(MAKE) --no-print-directory -f checks/checks.mk checks SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    SIGNOFF_OUT_125=$(SIGNOFF_OUT_125) || status=1; \
	  $(MAKE) --no-print-directory views-check SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    SIGNOFF_REPORT_125=$(SIGNOFF_OUT_125)/report.json || status=1; \
	  $(MAKE) --no-print-directory handoff-files-check || status=1; \
	  $(MAKE) --no-print-directory -j 3 -O handoff-runs THREADS=4 || status=1; exit $$status
