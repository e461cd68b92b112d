# The check comes before the swap: the new SCD pins stay open until the chains are stitched.
set ::constraint_stage floorplan
source $::env(PROJECT_DIR)/flow/constraint_check.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
