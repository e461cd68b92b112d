# PROPAGATED CONSTRAINTS
# The port delays count from the tree's mean arrival, so the mode's constraints are read again now
# that the tree stands.
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement

set ::clock_report_stage cts_built
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl

# HAND BALANCING
source $::env(PROJECT_DIR)/flow/cts_edge_groups.tcl
source $::env(PROJECT_DIR)/flow/cts_host_outputs.tcl
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are repaired in one pass; hold keeps HOLD_SLACK_MARGIN in hand at the fast corner.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::clock_report_stage cts
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
