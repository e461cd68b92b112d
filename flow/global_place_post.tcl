# AFTER GLOBAL PLACEMENT
# SRAM read registers go to their pins and clock gates to their registers before the chains are
# stitched by place. The revision cells follow their readers, and the spare clusters come last,
# outside the chains, ahead of the check.
source $::env(PROJECT_DIR)/flow/sram_readers.tcl
source $::env(PROJECT_DIR)/flow/clock_gate_place.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/revision_place.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl

set ::constraint_stage global_place
source $::env(PROJECT_DIR)/flow/constraint_check.tcl
