# ROUTED TIMING
# A session of its own on the routed database: every mode at both corners, with parasitics
# extracted from the wires with the platform's rules.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(PROJECT_DIR)/flow/cts_modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set ::clock_report_stage $::env(STAGE_NAME)
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
