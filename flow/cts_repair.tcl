source $::env(PROJECT_DIR)/flow/cts_modes.tcl
estimate_parasitics -placement

set ::clock_report_stage cts_built
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl

# HAND BALANCING
source $::env(PROJECT_DIR)/flow/cts_edge_groups.tcl
source $::env(PROJECT_DIR)/flow/cts_host_outputs.tcl
source $::env(PROJECT_DIR)/flow/cts_sram_clocks.tcl
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Every mode and corner is repaired in one pass. Hold keeps HOLD_SLACK_MARGIN in hand.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::clock_report_stage cts
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
