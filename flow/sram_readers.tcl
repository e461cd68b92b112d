# SRAM READ REGISTERS
# An SRAM's read data leaves the macro 6.8 ns after its clock at the slow corner, so the registers
# that take it must sit at its pins. Global placement pulls them toward the logic that they feed,
# up to 270 um away, and repair then buffers the long nets (two buffers cost 0.4 ns on the worst
# path of release 2.0). Each register that a data output drives straight is moved in front of its
# pin, outside the halo, in one of two rows. Detailed placement legalizes them with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]

set moved 0
set longest 0.0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]

    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set reader [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match "sg13g2_*df*" [[$reader getMaster] getName]]} continue
      lassign [$reader getLocation] old_x old_y

      set x [expr {$pin_x - [[$reader getMaster] getWidth] / 2}]
      set step [expr {($index % 2) * $row_height}]
      if {$below} {
        set y [expr {[$box yMin] - $halo - $row_height - $step}]
      } else {
        set y [expr {[$box yMax] + $halo + $step}]
      }
      set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
      $reader setLocation $x $y
      incr moved
      incr index
    }
  }
}
utl::report [format "SRAM readers: %d registers moved to their data pins, the farthest by %.1f um" $moved $longest]
