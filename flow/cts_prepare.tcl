# LINK CLOCK DIVIDER
# The divider register's output is both the link clock and data for its own counter, the link
# strobe and a scan chain. Those data loads are moved behind a buffer of their own, so that the
# tree builder sees a clean clock net and hold repair can pad the data branch.
set root_input [get_pins -hierarchical */u_link_clock_root/A]
set data_loads {}
foreach load [get_pins -of_objects [get_nets -of_objects $root_input] -filter "direction == input"] {
  if {[get_full_name $load] ne [get_full_name $root_input]} {
    lappend data_loads $load
  }
}
if {[llength $data_loads]} {
  set split [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $data_loads \
    -buffer_name link_divider_data -net_name link_divider_data]
  set_dont_touch $split
  utl::report "Link divider: [llength $data_loads] data loads moved behind [get_full_name $split]"
}

# RISING AND FALLING SINK GROUPS
# adc_clk and jtag_tck also clock flops on their falling edge, through an inverter (and for the ADC
# a test-mode mux) on the pad net. The rising-edge loads of each are moved behind a root buffer of
# their own, so that the tree builder keeps the two branches apart and the rising one can be
# delayed after the tree to meet the falling one. Kept cells among the loads (the capture write
# clock mux) are released while the buffer goes in.
set block [ord::get_db_block]
foreach {clock pad} {adc_clk u_pad_adc_clk jtag_tck u_pad_jtag_tck} {
  set rising_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pad/p2c]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![string match sg13g2_inv_* [get_property $cell ref_name]] && ![string match */u_adc_fall_mux/* [get_full_name $cell]]} {
      lappend rising_loads $load
    }
  }

  set kept {}
  foreach load $rising_loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set root [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $rising_loads \
    -buffer_name ${clock}_rising_root -net_name ${clock}_rising_root]
  set_dont_touch $root
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  utl::report "$clock: [llength $rising_loads] rising-edge loads moved behind [get_full_name $root]"
}
