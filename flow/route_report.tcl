# GLOBAL ROUTE REPORT
set ::clock_report_stage global_route
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
