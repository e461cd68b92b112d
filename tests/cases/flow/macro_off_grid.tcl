source $::env(PROJECT_DIR)/flow/macro_place.tcl

# Twiddle table moved by one database unit
set twiddle [macro_of u_twiddle]
lassign [$twiddle getLocation] x y
$twiddle setPlacementStatus PLACED
$twiddle setLocation [expr {$x + 1}] $y
$twiddle setPlacementStatus FIRM
