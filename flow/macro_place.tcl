# MACRO PLACEMENT
# The FFT banks face the butterfly across a channel: set A and the twiddle table in a north row with
# pins facing south, set B in a middle row with pins facing north. The input buffer and the window
# table take the west end of the rows, next to the resampler. The capture SRAM sits in the south-west
# with its pins toward the ADC pads, behind a strip of capture logic.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set ::site_width 0.48
set ::row_height 3.78
set ::halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Netlist names keep the escapes of the flat hierarchy (u_core\/u_bank_a0\/u_sram).
proc macro_of {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*/$unit/*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "expected one SRAM under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# Positions snap to the sites and rows of the core, so that the rows beside a macro stay whole.
proc place_on_grid {inst x y orientation} {
  set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_row {units y orientation} {
  set x $::core_left
  foreach unit $units {
    set inst [macro_of $unit]
    place_on_grid $inst $x $y $orientation
    set x [expr {[[$inst getBBox] xMax] / double($::dbu) + 2 * $::halo}]
  }
}

set bank_height [expr {[[[macro_of u_bank_a0] getMaster] getHeight] / double($dbu)}]
set north_y [expr {$core_top - $bank_height}]
set north_y [expr {$core_bottom + floor(($north_y - $core_bottom) / $row_height) * $row_height}]
set middle_y [expr {$north_y - $channel - $bank_height}]

place_row {u_input0 u_bank_a0 u_bank_a1 u_twiddle u_bank_a2 u_bank_a3} $north_y R0
place_row {u_window u_input1 u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3} $middle_y MX

# Capture SRAM centred over the ADC pads (south pads 1 to 15), 60 um above the core edge.
set capture [macro_of u_capture]
set capture_width [expr {[[$capture getMaster] getWidth] / double($dbu)}]
set adc_centre [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + 8.5 * $::env(IO_WIDTH)}]
place_on_grid $capture [expr {$adc_centre - $capture_width / 2.0}] [expr {$core_bottom + 60.0}] R0

# HALOS
# A placement blockage around each macro keeps cells off its edges and its pin row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set margin [expr {int($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
