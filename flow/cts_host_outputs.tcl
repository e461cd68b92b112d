# HOST OUTPUT HOLD
# The host samples host_out_data against host_clk at the pins. host_clk leaves the link clock tree
# through its gate and crosses the die to its pad, so at the pins it lags the data launched by the
# link registers: hold missed by 0.81 ns (slow) and 0.61 ns (fast) with the bare tree. Delay cells
# go in front of each data pad, where they delay only the outputs. Setup has over 11 ns to spare.
# host_out_valid passes more logic and meets hold by 0.9 ns at the fast corner without them. The
# cells are kept from buffer removal, which would otherwise take them out again.
set delay_cells 3
foreach pad [get_cells u_pad_host_out_data_*] {
  set pad_input [get_pins -of_objects $pad -filter "name == c2p"]
  for {set i 0} {$i < $delay_cells} {incr i} {
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
      -buffer_name host_output_delay -net_name host_output_delay]
    set_dont_touch $delay
  }
}
