# Stages after placement: clock trees, routing, GDS and hand-off views. Each stage reruns when the
# content of its inputs changes, and leaves its database and a DEF. A stage's stamp is written after
# the stage before it is built, so that it hashes the new database and not the old one, which would
# run the stage again at the next call.
BACKEND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
  PROJECT_DIR=$(CURDIR)
REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/callanish/base

.PHONY: cts route route_timing eco gds views picture signoff_db

# CLOCK TREES
CTS_SCRIPTS = $(addprefix flow/,config.mk backend.mk cts_modes.tcl cts_prepare.tcl cts_repair.tcl cts_host_outputs.tcl cts_sram_clocks.tcl cts_edge_groups.tcl cts_clocks.tcl cts_timing.tcl) tools/backend.mk

cts: $(RESULTS)/4_cts.def

$(STAMPS)/cts: $(RESULTS)/3_place.def FORCE
	@scripts/content_stamp $@ $(RESULTS)/3_place.odb $(CONSTRAINTS) $(CTS_SCRIPTS) tools/tools.mk

$(RESULTS)/4_cts.def: $(STAMPS)/cts $(RESULTS)/3_place.def
	$(BACKEND_FLOW) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# ROUTING
ROUTE_SCRIPTS = $(addprefix flow/,route_setup.tcl route_report.tcl)

route: $(RESULTS)/5_route.def

$(STAMPS)/route: $(RESULTS)/4_cts.def FORCE
	@scripts/content_stamp $@ $(RESULTS)/4_cts.odb $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) tools/tools.mk

$(RESULTS)/5_route.def: $(STAMPS)/route $(RESULTS)/4_cts.def
	$(BACKEND_FLOW) do-route
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# ROUTED TIMING
route_timing: $(REPORTS)/timing_route.txt

$(REPORTS)/timing_route.txt: $(RESULTS)/5_route.def flow/route_timing.tcl flow/eco_wires.tcl flow/cts_clocks.tcl flow/cts_timing.tcl
	$(ECO_RUN) $(BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_timing.tcl RUN_LOG_NAME_STEM=5_5_route_timing \
	  STAGE_ODB=$(CURDIR)/$(RESULTS)/5_route.odb STAGE_NAME=route

# ROUTED REPAIR
# Extracted wires can show a load over a pin's limit or a hold end a few picoseconds short, which
# the estimates before routing did not. The repair changes nothing where nothing fails. Sign-off read
# the hold of an SRAM data pin 12 ps under this stage's timing in the 2.3 layout (0.0985 against
# 0.11 ns at the fast corner), so hold keeps 0.12 ns in hand for its bar of 0.10 ns.
ECO_RUN = ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.12

eco: $(RESULTS)/5_4_eco.def

$(STAMPS)/eco: $(RESULTS)/5_route.def FORCE
	@scripts/content_stamp $@ $(RESULTS)/5_route.odb flow/eco_repair.tcl flow/eco_wires.tcl flow/cts_modes.tcl flow/cts_clocks.tcl \
	  flow/backend_targets.mk \
	  $(CONSTRAINTS)

$(RESULTS)/5_4_eco.def: $(STAMPS)/eco $(RESULTS)/5_route.def
	$(ECO_RUN) $(BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	STAGE_ODB=$(RESULTS)/5_4_eco.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# RELEASE 1.0 START
# Release 1.0 fixed the pads, pins and core outline that later releases keep, and the function ECO
# starts from its routed database. The current RTL and constraints would give another layout, so
# that database is rebuilt from the release commit's own files in a folder of its own, and must
# equal the release build byte for byte. The environment is cleared for it, so that no variable of
# this make reaches the release's.
START_COMMIT = db22633
START_MD5 = 9e234182bf5efa8e8f432ec26a2fbab5
START_DIR = build/start-1.0
START_STAGE = build/flow/results/ihp-sg13g2/callanish/base/5_4_eco
START_ODB = $(START_DIR)/5_4_eco.odb
START_DEF = $(START_DIR)/5_4_eco.def
START_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" PDK="$$PDK" \
  PYTHON_EXE="$$PYTHON_EXE"

.PHONY: start
start: $(START_ODB)

$(START_DIR)/commit: FORCE
	@mkdir -p $(START_DIR)
	@echo "$(START_COMMIT) $(START_MD5)" | cmp -s - $@ || echo "$(START_COMMIT) $(START_MD5)" > $@

$(START_ODB): $(START_DIR)/commit
	rm -rf $(START_DIR)/src $(START_DIR)/src.tar $(START_ODB) $(START_DEF)
	mkdir -p $(START_DIR)/src
	git archive -o $(START_DIR)/src.tar $(START_COMMIT)
	tar -xf $(START_DIR)/src.tar -C $(START_DIR)/src
	$(START_ENV) make --no-print-directory -C $(START_DIR)/src $(START_STAGE).def > $(START_DIR)/make.log 2>&1 \
	  || { tail -20 $(START_DIR)/make.log; echo "FAIL: the release 1.0 flow stopped"; exit 1; }
	echo "$(START_MD5)  $(START_DIR)/src/$(START_STAGE).odb" | md5sum --check --quiet \
	  || { echo "FAIL: the rebuilt 1.0 database differs from the release build"; exit 1; }
	cp $(START_DIR)/src/$(START_STAGE).def $(START_DEF)
	cp $(START_DIR)/src/$(START_STAGE).sdc $(START_DIR)/5_4_eco.sdc
	cp $(START_DIR)/src/$(START_STAGE).odb $@

# Sign-off's frozen check reads the start as an OpenROAD database written from its DEF.
START_SIGNOFF_ODB = $(START_DIR)/start.odb

$(START_SIGNOFF_ODB): $(START_ODB) flow/finish/signoff_db.tcl
	FINAL_DEF=$(CURDIR)/$(START_DEF) SIGNOFF_ODB=$(CURDIR)/$@ $(SIGNOFF_DB_RUN) flow/finish/signoff_db.tcl \
	  > $(START_DIR)/start_db.log 2>&1 || { tail -5 $(START_DIR)/start_db.log; exit 1; }

# The function ECO starts from the rebuilt database.
ECO_START_ODB = $(START_ODB)

# ECO PATCH
# The RTL change of release 1.1 stands in eco/ as a patch on the release 1.0 RTL. It is applied to
# a copy of the release's RTL, and the result must equal rtl/, which synthesis reads.
ECO_PATCH = eco/release_1_1_rtl.patch

.PHONY: eco-patch
eco-patch: $(START_ODB)
	rm -rf build/eco-patch && mkdir -p build/eco-patch
	tar -xf $(START_DIR)/src.tar -C build/eco-patch rtl
	patch -s -p1 -d build/eco-patch < $(ECO_PATCH)
	diff -r build/eco-patch/rtl rtl
	@echo "PASS: rtl/ is the release 1.0 RTL with $(ECO_PATCH) applied"

# GDS
# The routed layout is streamed with the kit's seal ring at the die edge, then the kit's metal fill
# is added inside it, and our own Activ and GatPoly fill in tiles (flow/finish/device_fill.py) in
# place of the kit's much slower step for those layers. Our dense metal fill (flow/finish/metal_fill.py)
# then fills what room the kit's metal fill leaves. The seal ring cell takes its width along y, so
# the die's height goes in as its width.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS = $(RESULTS)/callanish.gds

gds: $(GDS)

$(STAMPS)/gds: $(RESULTS)/5_4_eco.def FORCE
	@scripts/content_stamp $@ $(RESULTS)/5_4_eco.odb flow/backend.mk tools/backend.mk

$(RESULTS)/6_final.gds: $(STAMPS)/gds $(RESULTS)/5_4_eco.def
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(BACKEND_FLOW) do-6_final.sdc do-6_report
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000}' $(RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	  -rd output=$(CURDIR)/$(RESULTS)/sealring.gds > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_2_sealring.log 2>&1
	$(BACKEND_FLOW) do-gds SEAL_GDS=$(CURDIR)/$(RESULTS)/sealring.gds

$(GDS): $(RESULTS)/6_final.gds flow/finish/device_fill.py flow/finish/metal_fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(CURDIR)/$(RESULTS)/6_3_metal_fill.gds -rd no_activ \
	  $(CURDIR)/$< > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_3_fill.log 2>&1
	klayout -zz -r flow/finish/device_fill.py -rd input=$(CURDIR)/$(RESULTS)/6_3_metal_fill.gds \
	  -rd output=$(CURDIR)/$(RESULTS)/6_4_device_fill.gds > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_4_device_fill.log 2>&1
	klayout -zz -r flow/finish/metal_fill.py -rd input=$(CURDIR)/$(RESULTS)/6_4_device_fill.gds -rd output=$(CURDIR)/$@ \
	  > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_5_dense_fill.log 2>&1

# HAND-OFF VIEWS
# The views are written from the sign-off database and the filled GDS that the decks passed, by a
# make of their own (flow/views.mk). It knows no stage, so existing files given by FINAL_ODB and
# FINAL_GDS rerun nothing. Only a missing one is built here first.
VIEWS_DIR = $(FLOW_DIR)/views
FINAL_ODB = $(RESULTS)/callanish.odb
FINAL_GDS = $(GDS)
SIGNOFF_REPORT = build/signoff-all/report.json
SIGNOFF_REPORT_125 = build/signoff-all-125/report.json
VIEWS_MAKE = $(MAKE) --no-print-directory -f flow/views.mk VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(FINAL_ODB) \
  FINAL_GDS=$(FINAL_GDS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) SIGNOFF_REPORT_125=$(SIGNOFF_REPORT_125) THREADS=$(THREADS) FILE_LIST=$(FILE_LIST) FARROW_TAPS=$(FARROW_TAPS)

.PHONY: views-check views-check-bad
views:
	@test -e $(FINAL_GDS) || $(MAKE) --no-print-directory $(FINAL_GDS)
	@test -e $(FINAL_ODB) || $(MAKE) --no-print-directory $(FINAL_ODB)
	@$(VIEWS_MAKE) views

views-check views-check-bad:
	@$(VIEWS_MAKE) $@

# SIGN-OFF DATABASE
SIGNOFF_DB_RUN = openroad -exit -no_init
signoff_db: $(RESULTS)/callanish.odb

# Each net's vias are put ahead of its wires, which the extractor needs to see every net connected.
$(RESULTS)/callanish.odb: $(GDS) flow/finish/signoff_db.tcl flow/finish/def_path_order.py
	python3 flow/finish/def_path_order.py $(RESULTS)/6_final.def $(RESULTS)/6_final_ordered.def
	FINAL_DEF=$(CURDIR)/$(RESULTS)/6_final_ordered.def SIGNOFF_ODB=$(CURDIR)/$@ $(SIGNOFF_DB_RUN) flow/finish/signoff_db.tcl \
	  > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_6_signoff_db.log 2>&1

# LAYOUT PICTURE
picture: $(FLOW_DIR)/callanish.png

$(FLOW_DIR)/callanish.png: $(GDS) flow/finish/picture.tcl
	FINAL_DEF=$(CURDIR)/$(RESULTS)/6_final.def PICTURE=$(CURDIR)/$@ $(PICTURE_RUN) flow/finish/picture.tcl \
	  > $(FLOW_DIR)/logs/ihp-sg13g2/callanish/base/6_7_picture.log 2>&1
