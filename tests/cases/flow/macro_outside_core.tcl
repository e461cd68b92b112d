source $::env(PROJECT_DIR)/flow/macro_place.tcl

# Capture SRAM moved 50 um below the core, into the gap before the pad ring
set capture [macro_of u_capture]
lassign [$capture getLocation] x y
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
$capture setPlacementStatus PLACED
$capture setLocation $x [expr {$core_bottom - 50 * $::dbu}]
$capture setPlacementStatus FIRM
