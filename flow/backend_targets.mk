# Stages after placement: clock trees, routing, GDS and hand-off views. Each stage reruns when the
# content of its inputs changes, and leaves its database and a DEF.
BACKEND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
  PROJECT_DIR=$(CURDIR)
REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/callanish/base

.PHONY: cts route

# CLOCK TREES
CTS_SCRIPTS = $(addprefix flow/,config.mk backend.mk cts_prepare.tcl cts_repair.tcl cts_host_outputs.tcl cts_edge_groups.tcl cts_clocks.tcl cts_timing.tcl) tools/backend.mk

cts: $(RESULTS)/4_cts.def

$(STAMPS)/cts: FORCE
	@scripts/content_stamp $@ $(RESULTS)/3_place.odb $(CONSTRAINTS) $(CTS_SCRIPTS) tools/tools.mk

$(RESULTS)/4_cts.def: $(STAMPS)/cts $(RESULTS)/3_place.def
	$(BACKEND_FLOW) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# ROUTING
ROUTE_SCRIPTS = $(addprefix flow/,route_setup.tcl route_report.tcl)

route: $(RESULTS)/5_route.def

$(STAMPS)/route: FORCE
	@scripts/content_stamp $@ $(RESULTS)/4_cts.odb $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) tools/tools.mk

$(RESULTS)/5_route.def: $(STAMPS)/route $(RESULTS)/4_cts.def
	$(BACKEND_FLOW) do-route
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null
