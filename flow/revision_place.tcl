# REVISION CELLS
# Each revision bit's tie-high and tie-low cells go side by side in the row of the cell that reads
# the bit, at its left, so a metal change moves the net from one to the other over a few microns.
# They are fixed, so that detailed placement moves their neighbours and not them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Netlist names keep the escapes of the flat hierarchy.
set revision_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match "u_core/u_revision_id/u_bit_*" $name]} {
    dict set revision_cells $name $inst
  }
}

set placed 0
set taken {}
for {set bit 0} {$bit < 4} {incr bit} {
  set high [expr {[dict exists $revision_cells "u_core/u_revision_id/u_bit_${bit}_high"] ?
    [dict get $revision_cells "u_core/u_revision_id/u_bit_${bit}_high"] : "NULL"}]
  set low [expr {[dict exists $revision_cells "u_core/u_revision_id/u_bit_${bit}_low"] ?
    [dict get $revision_cells "u_core/u_revision_id/u_bit_${bit}_low"] : "NULL"}]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 1 "Revision: the cells of bit $bit are missing"
  }

  set net ""
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq ""} {
    utl::error FLW 2 "Revision: bit $bit joins neither of its cells"
  }

  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      break
    }
  }
  if {$load eq ""} {
    utl::error FLW 3 "Revision: nothing reads bit $bit ([$net getName])"
  }

  # The row under the reader, and a site-aligned place at its left
  lassign [$load getLocation] load_x load_y
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$load_y >= [$box yMin] && $load_y < [$box yMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 4 "Revision: no row under [$load getName]"
  }
  set row_box [$row getBBox]
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set x [expr {$load_x - $pair_width}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set x [expr {max($x, [$row_box xMin])}]

  # Pairs of bits that read in the same place go further left, never on one another.
  foreach {taken_y taken_left taken_right} $taken {
    if {$taken_y == [$row_box yMin] && $x < $taken_right && $x + $pair_width > $taken_left} {
      set x [expr {$taken_left - $pair_width}]
    }
  }
  lappend taken [$row_box yMin] $x [expr {$x + $pair_width}]

  $high setOrient [$row getOrient]
  $low setOrient [$row getOrient]
  $high setLocation $x [$row_box yMin]
  $low setLocation [expr {$x + [[$high getMaster] getWidth]}] [$row_box yMin]
  $high setPlacementStatus FIRM
  $low setPlacementStatus FIRM
  incr placed 2
  utl::report [format "Revision: bit %d on %s, cells at (%.2f, %.2f) beside %s" $bit [$net getName] \
    [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [$load getName]]
}
utl::report "Revision: $placed cells placed in pairs"
