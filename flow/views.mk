include tools/tools.mk

SHELL = /bin/bash

VIEWS_DIR ?= build/flow/views
FINAL_ODB ?= build/flow/results/ihp-sg13g2/callanish/base/callanish.odb
FINAL_GDS ?= build/flow/results/ihp-sg13g2/callanish/base/callanish.gds
SIGNOFF_REPORT ?= build/signoff-all/report.json
SIGNOFF_REPORT_125 ?= build/signoff-all-125/report.json
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# VIEWS
# Each view is written in a session of its own (flow/views.tcl). The router's program cannot read
# the sign-off database, which openroad writes, so openroad writes the views, and its extraction is
# the one that sign-off runs.
VIEW_MODES = func scan_shift scan_capture bist
VIEW_CORNERS = slow typ fast
VIEW_RUN = VIEWS_DIR=$(abspath $(VIEWS_DIR)) FINAL_ODB=$(abspath $(FINAL_ODB)) PROJECT_DIR=$(CURDIR) \
  ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  openroad -exit -no_init -threads 1
SDC_117P5 = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/callanish_$(mode).sdc)
SDC_125 = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/callanish_125_$(mode).sdc)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,callanish.gds callanish.lef callanish.v \
  $(foreach corner,$(VIEW_CORNERS),callanish_$(corner).spef callanish_$(corner).lib)) $(SDC_117P5) $(SDC_125)

.PHONY: views views-check views-check-bad
views: $(VIEW_FILES)

$(VIEWS_DIR)/callanish.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/callanish.lef: $(FINAL_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=lef $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -5 $(VIEWS_DIR)/lef.log; exit 1; }

$(VIEWS_DIR)/callanish.v: $(FINAL_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=netlist $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -5 $(VIEWS_DIR)/netlist.log; exit 1; }

# SDC PER GRADE
# The top Makefile exports the flow's grade, so each rule names its own.
$(SDC_117P5): $(VIEWS_DIR)/callanish_%.sdc: $(FINAL_ODB) flow/views.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)
	VIEW=sdc MODE=$* SPEED_GRADE=117p5 VIEW_FILE=$(abspath $@) $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

$(SDC_125): $(VIEWS_DIR)/callanish_125_%.sdc: $(FINAL_ODB) flow/views.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)
	VIEW=sdc MODE=$* SPEED_GRADE=125 VIEW_FILE=$(abspath $@) $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/sdc_125_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/sdc_125_$*.log; exit 1; }

$(VIEWS_DIR)/callanish_%.spef: $(FINAL_ODB) flow/views.tcl flow/eco_wires.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=spef CORNER=$* $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/spef_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/spef_$*.log; exit 1; }

# TIMING MODELS
# They are timed from the function constraints without their input drivers, on the SPEF of their
# own corner. The router's program writes them from a DEF of the sign-off database, since it cannot
# read that database and openroad's model has no arcs on the host link.
# One set serves both grades. It is timed from the 125 MHz constraints, the grade that the layout is
# closed at. The grade sets only clock periods, the host output delay and the crossing bounds, and
# none of these enters an arc. Models timed from either grade agree to within 0.01 ps.
$(VIEWS_DIR)/liberty_func.sdc: $(VIEWS_DIR)/callanish_125_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/signoff_db.def: $(FINAL_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=def $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/def.log 2>&1 || { tail -5 $(VIEWS_DIR)/def.log; exit 1; }

$(VIEWS_DIR)/callanish_%.lib: $(VIEWS_DIR)/liberty_func.sdc $(VIEWS_DIR)/callanish_%.spef $(VIEWS_DIR)/signoff_db.def flow/views.tcl
	VIEW=liberty CORNER=$* VIEW_SDC=$(abspath $<) VIEW_SPEF=$(abspath $(VIEWS_DIR)/callanish_$*.spef) \
	  FINAL_DEF=$(abspath $(VIEWS_DIR)/signoff_db.def) VIEWS_DIR=$(abspath $(VIEWS_DIR)) PROJECT_DIR=$(CURDIR) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

# READ-BACK
# Each view is read back and compared with the database and sign-off report it came from: the LEF
# and netlist against the interface note, the GDS against its source, each grade's SDCs' slacks
# against that grade's sign-off, each timing model's port arcs against the netlist and SPEF, and the
# netlist against the RTL by the equivalence jobs. Both parts always run, and either failing fails
# the target.
FILE_LIST ?= rtl/files.f
VIEWS_CHECK_DIR = build/views-check
VIEWS_CHECK = python3 scripts/views_check.py --gds $(FINAL_GDS) --jobs $(THREADS)

include tools/equivalence.mk

views-check:
	status=0; $(VIEWS_CHECK) --views $(VIEWS_DIR) --report $(SIGNOFF_REPORT) --report-125 $(SIGNOFF_REPORT_125) \
	  --work $(VIEWS_CHECK_DIR) || status=1; \
	  $(MAKE) --no-print-directory -f flow/views.mk views-equivalence || status=1; exit $$status

# DAMAGED VIEWS
# Copies of the good views, each with one fault, must each be rejected with the expected message.
VIEWS_BAD_DIR = build/views-bad

views-check-bad:
	python3 scripts/views_damage.py --views $(VIEWS_DIR) --out $(VIEWS_BAD_DIR) --report $(SIGNOFF_REPORT) \
	  --report-125 $(SIGNOFF_REPORT_125) \
	  --check "$(VIEWS_CHECK)" \
	  --equivalence "$(MAKE) --no-print-directory -f flow/views.mk views-equivalence"
