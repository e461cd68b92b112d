source $::env(PROJECT_DIR)/flow/scan_common.tcl

# PAD RING GEOMETRY
# Pads stand 140 um inside the die edge (70 um bond pad and 70 um seal ring offset).
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set io_length $::env(IO_LENGTH)
set pad_pitch $::env(IO_WIDTH)
set ring_depth [expr {$io_offset + $io_length + $::env(PAD_RING_GAP)}]

# The south edge carries the ADC bus and the host link, 40 pads abutted, and sets the die width.
set south_pads 40
set west_pads 13
set die_width [expr {$south_pads * $pad_pitch + 2 * ($io_offset + $io_length)}]
set core_width [expr {$die_width - 2 * $ring_depth}]

# CELL AREA
# Standard cells are counted as they will be after the scan swap, with an allowance for the
# buffers that repair adds, and macros at their full size.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    if {[::scan_candidate $inst]} {
      set area $scan_area
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]

# CORE AND DIE
set row_height [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set needed_area [expr {$cell_area * $::env(CORE_REPAIR_ALLOWANCE) + $macro_area}]
set needed_rows [expr {int(ceil($needed_area / $::env(CORE_TARGET_UTILIZATION) / $core_width / $row_height))}]
set core_rows $::env(CORE_ROWS)
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {$needed_area / ($core_width * $core_height)}]
utl::report [format "Floorplan: %d rows kept, %d at the target utilization, %.1f%% with the repair allowance" \
  $core_rows $needed_rows [expr {100.0 * $utilization}]]
if {$utilization > $::env(CORE_UTILIZATION_LIMIT)} {
  utl::error FLW 949 [format "Floorplan: %.1f%% of the kept core is over the limit of %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $::env(CORE_UTILIZATION_LIMIT)}]]
}
set die_height $::env(DIE_HEIGHT)
if {$die_height < max($core_height + 2 * $ring_depth, $west_pads * $pad_pitch + 2 * ($io_offset + $io_length))} {
  utl::error FLW 948 "Floorplan: a die of $die_height um is too low for the core rows and the west pads"
}

# The rows start on the row grid, counted from the die's lower edge, as the row generator snaps them.
set core_bottom [expr {ceil(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
set core_bottom [expr {round($core_bottom / 0.01) * 0.01}]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$ring_depth $core_bottom [expr {$die_width - $ring_depth}] [expr {$core_bottom + $core_height}]"
utl::report [format "Floorplan: cells %.0f um2 after scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# KEPT CELLS
# Cells that the RTL places by name for the constraints and the scan chains must survive the
# buffer removal of the floorplan and every later repair.
set kept 0
foreach inst [$block getInsts] {
  set leaf [lindex [split [string map {\\ {}} [$inst getName]] /] end]
  foreach pattern $::env(KEPT_CELLS) {
    if {[string match $pattern $leaf]} {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
utl::report "Floorplan: $kept kept cells marked dont_touch"

# REVISION CELLS
# The tie repair below would give each revision bit a new tie cell at its reader and leave the
# pair's cells loose, so the cells and their nets are kept as they are.
set revision_cells 0
set revision_nets 0
foreach inst [$block getInsts] {
  if {![string match "u_core/u_revision_id/u_bit_*" [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  incr revision_cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    $net setDoNotTouch 1
    if {[llength [$net getITerms]] > 1} {
      incr revision_nets
    }
  }
}
if {$revision_cells != 8 || $revision_nets != 4} {
  utl::error FLW 5 "Floorplan: $revision_cells revision cells and $revision_nets nets kept, expected 8 cells and 4 nets with a reader"
}
utl::report "Floorplan: $revision_cells revision cells and $revision_nets nets marked dont_touch"
