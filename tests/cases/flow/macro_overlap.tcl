source $::env(PROJECT_DIR)/flow/macro_place.tcl

# Window table moved 20 um into the input buffer beside it
set window [macro_of u_window]
lassign [[macro_of u_input1] getLocation] x y
$window setPlacementStatus PLACED
$window setLocation [expr {$x - 20 * $::dbu}] $y
$window setPlacementStatus FIRM
