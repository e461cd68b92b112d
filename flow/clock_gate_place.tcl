# CLOCK GATES
# Each clock gate goes to the centre of the registers that it clocks, so that the tree below it is
# short and its own input stays on the trunk. Global placement leaves a gate between its registers
# and the logic that computes its enable. Detailed placement legalizes it with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set moved 0
set farthest 0.0
foreach gate [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_\d+$} [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue

  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} continue

  lassign [$gate getLocation] old_x old_y
  set master [$gate getMaster]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - [$master getHeight] / 2}]
  set farthest [expr {max($farthest, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
  $gate setLocation $x $y
  incr moved
}
utl::report [format "Clock gates: %d moved to the centre of their registers, farthest %.1f um" $moved $farthest]
