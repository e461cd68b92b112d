# FUNCTION ECO
# The registers of flow/eco/registers.txt take their new fan-in cones from the synthesized netlist
# of the tree, patched into a routed start database given as ECO_START_ODB. Every other cell keeps
# its place, and only the nets whose pins change are routed again. The stage writes its database
# and DEF, a report and list of what changed, and the frozen check's exceptions.
ECO_START_ODB ?= build/eco-start/5_4_eco.odb
ECO_REGISTERS ?= flow/eco/registers.txt
ECO_CONES = $(RESULTS)/5_5_eco_cones.tcl
ECO_FUNCTION = $(RESULTS)/5_5_eco_function
ECO_FUNCTION_CHANGES = $(REPORTS)/5_5_eco_function_changes.tsv
ECO_FUNCTION_EXCEPT = $(REPORTS)/5_5_eco_function_except.toml
ECO_FUNCTION_SCRIPTS = flow/eco_cones.tcl flow/eco_function.tcl flow/eco_wires.tcl flow/cts_modes.tcl \
  flow/cts_clocks.tcl flow/cts_timing.tcl flow/eco/frozen_except.py flow/eco_function.mk flow/config.mk \
  flow/backend.mk tools/backend.mk

# The start is a 117.5 MHz layout, so the stage reads that grade's constraints. The repair aims at
# margins that the released layout meets in every mode (worst setup 0.27 ns and hold 0.097 ns on
# the router's extraction), so that it changes nothing where the patch and the constraints of the
# tree cost no slack.
ECO_FUNCTION_RUN = SPEED_GRADE=117p5 ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  ECO_SETUP_MARGIN=0.25 ECO_HOLD_MARGIN=0.05 ECO_START_ODB=$(abspath $(ECO_START_ODB)) \
  ECO_NETLIST=$(abspath $(NETLIST)) ECO_REGISTERS=$(abspath $(ECO_REGISTERS)) ECO_CONES=$(abspath $(ECO_CONES)) \
  ECO_FUNCTION_ODB=$(abspath $(ECO_FUNCTION).odb) ECO_FUNCTION_REPORT=$(abspath $(REPORTS)/5_5_eco_function.txt) \
  ECO_FUNCTION_CHANGES=$(abspath $(ECO_FUNCTION_CHANGES))

.PHONY: eco_function eco_function_except eco_function-cases
eco_function: $(ECO_FUNCTION_EXCEPT)

$(STAMPS)/eco_function: $(NETLIST) $(ECO_START_ODB) FORCE
	@scripts/content_stamp $@ $(ECO_START_ODB) $(NETLIST) $(ECO_REGISTERS) $(ECO_FUNCTION_SCRIPTS) $(CONSTRAINTS)

# Each step's output is removed first and must be there again after it, so that a step that stops
# early never leaves an older result behind.
$(ECO_FUNCTION).def: $(STAMPS)/eco_function
	@test -f $(ECO_START_ODB) || { echo "Function ECO: start database $(ECO_START_ODB) is missing"; exit 1; }
	rm -f $(ECO_CONES) $(ECO_FUNCTION).odb $(ECO_FUNCTION).sdc $@
	$(ECO_FUNCTION_RUN) $(BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_cones.tcl RUN_LOG_NAME_STEM=5_5_eco_cones
	@test -s $(ECO_CONES) || { echo "Function ECO: no cones written, see the log 5_5_eco_cones.log"; exit 1; }
	$(ECO_FUNCTION_RUN) $(BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_5_eco_function
	@test -s $(ECO_FUNCTION).odb || { echo "Function ECO: no database written, see the log 5_5_eco_function.log"; exit 1; }
	STAGE_ODB=$(ECO_FUNCTION).odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

$(ECO_FUNCTION_EXCEPT): $(ECO_FUNCTION).def flow/eco/frozen_except.py
	python3 flow/eco/frozen_except.py $(ECO_FUNCTION_CHANGES) $@

eco_function_except: $(ECO_FUNCTION_EXCEPT)

# BAD INPUTS
# A listed register missing from the netlist or from the layout must stop the stage.
eco_function-cases:
	OPENROAD_EXE=$(OPENROAD_EXE) tests/flow/run_eco_bad_cases.sh $(ECO_START_ODB) build/eco-function-cases
