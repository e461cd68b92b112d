# ROUTED TIMING
# A session of its own on the routed database: every mode at both corners, with parasitics
# extracted from the wires as for the routed repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(PROJECT_DIR)/flow/cts_modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/eco_wires.tcl
extract_wires $::env(RESULTS_DIR)/5_route.spef

set ::clock_report_stage $::env(STAGE_NAME)
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
