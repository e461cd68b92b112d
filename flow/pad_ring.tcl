# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set ::io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ::io_length $::env(IO_LENGTH)
set ::pad_pitch $::env(IO_WIDTH)
make_fake_io_site -name IOLibSite -width 1 -height $::io_length
make_fake_io_site -name IOLibCSite -width $::io_length -height $::io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::io_offset

# PAD ORDER
# South, west to east: the board's order, abutted from corner to corner.
set south {iovdd_0}
foreach bit {0 1 2 3 4 5 6} { lappend south adc_data_$bit }
lappend south adc_clk
foreach bit {7 8 9 10 11 12 13} { lappend south adc_data_$bit }
lappend south iovss_0 vdd_0 vss_0 iovdd_1
foreach bit {0 1 2 3 4 5 6 7} { lappend south host_in_data_$bit }
lappend south host_in_valid host_clk host_out_valid
foreach bit {0 1 2 3 4 5 6 7} { lappend south host_out_data_$bit }
lappend south iovss_1

# West, south to north: clock and reset low on the edge, the JTAG port above them.
set west {iovdd_2 vss_1 clk_core vdd_1 rst_n sweep_sync scan_en iovss_2
  jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo}

# North, west to east, and east, south to north: supplies only, spread evenly.
set north {iovdd_3 vdd_2 vss_2 iovss_3 iovdd_4 vdd_3 vss_3 iovss_4}
set east {iovdd_5 vdd_4 vss_4 iovss_5}

# PAD PLACEMENT
# Pads of a row are spread with equal gaps between the corners; the south row has none left.
# The IOVdd pad's contacts at its east edge come within 0.18 um of an abutting pad's (rule Cnt.b),
# and an abutted row has no room for a filler, so there it is placed flipped, west edge east.
set die [ord::get_die_area]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
proc place_row {row names length} {
  set first [expr {$::io_offset + $::io_length}]
  set free [expr {$length - 2 * $first - [llength $names] * $::pad_pitch}]
  if {$free < 0} {
    utl::error FLW 901 "$row: [llength $names] pads do not fit in $length um"
  }
  set gap [expr {$free / ([llength $names] + 1)}]
  set position [expr {$first + $gap}]
  foreach name $names {
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst eq "NULL"} {
      utl::error FLW 902 "pad u_pad_$name is missing from the netlist"
    }
    if {$gap == 0 && [[$inst getMaster] getName] eq "sg13g2_IOPadIOVdd"} {
      place_pad -row $row -location $position -mirror u_pad_$name
    } else {
      place_pad -row $row -location $position u_pad_$name
    }
    set position [expr {$position + $::pad_pitch + $gap}]
  }
}
place_row IO_SOUTH $south $die_width
place_row IO_WEST $west $die_height
place_row IO_NORTH $north $die_width
place_row IO_EAST $east $die_height

# CORNERS, FILL AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
