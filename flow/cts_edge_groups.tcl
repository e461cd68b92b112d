# RISING AND FALLING SINK GROUPS
# The falling-edge groups of adc_clk and jtag_tck sit behind an inverter, and their pads fall far
# slower than they rise (0.8 against 0.2 ns at the slow corner), so the bare tree leaves them about
# 0.6 ns after the rising groups. Delay cells go in front of each rising branch's root until the
# mean latencies of the two groups lie within 0.2 ns at the slow corner, which keeps each domain
# inside its 0.6 ns skew limit at both corners.
proc edge_group_mean {clock edge corner} {
  set latencies {}
  foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
    if {[macro [get_cells -of_objects $pin]]} continue
    set latency [clock_pin_latency $pin $clock $edge $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

foreach clock {adc_clk jtag_tck} {
  set root [get_cells -hierarchical ${clock}_rising_root*]
  if {[llength $root] != 1} {
    utl::error FLW 970 "expected one ${clock}_rising_root buffer, found [llength $root]"
  }
  for {set step 0} {$step < 4} {incr step} {
    set gap [expr {[edge_group_mean $clock fall slow] - [edge_group_mean $clock rise slow]}]
    utl::report [format "%s: falling group %.3f ns after the rising group at the slow corner" $clock $gap]
    if {$gap < 0.2} break
    set root_input [get_pins -of_objects $root -filter "direction == input"]
    unset_dont_touch $root
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $root_input \
      -buffer_name ${clock}_rising_delay -net_name ${clock}_rising_delay]
    set_dont_touch [list $root $delay]
    set root $delay
    estimate_parasitics -placement
  }
}
