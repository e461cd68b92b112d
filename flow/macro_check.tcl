# MACRO LEGALITY
# The flow stops here on a macro that is unplaced, off the manufacturing grid, outside the core,
# or closer to another macro than two halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set margin [expr {int($::env(MACRO_HALO) * $dbu)}]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    utl::warn FLW 930 "$name is not placed"
    incr faults
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 931 "$name lies off the manufacturing grid"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 932 "$name lies outside the core"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] + 2 * $margin && [$b xMin] < [$a xMax] + 2 * $margin &&
        [$a yMin] < [$b yMax] + 2 * $margin && [$b yMin] < [$a yMax] + 2 * $margin} {
      utl::warn FLW 933 "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 934 "$faults illegal macro placements"
}
utl::report "Macros: [llength $macros] placed legally"
