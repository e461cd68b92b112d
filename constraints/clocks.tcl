# PORT CLOCKS
# In scan the tester's table gives every waveform. Its TCK keeps the board's period and half-period
# high time, moved into the tester cycle.
if {$test_mode} {
  set scan_waveform [list $tester(scan_rise) $tester(scan_fall)]
  create_clock -name clk_core -period $tester(scan_period) -waveform $scan_waveform [chip_ports clk_core]
  create_clock -name adc_clk -period $tester(scan_period) -waveform $scan_waveform [chip_ports adc_clk]
  create_clock -name jtag_tck -period $tester(tap_period) -waveform [list $tester(tck_rise) $tester(tck_fall)] \
    [chip_ports jtag_tck]
} else {
  create_clock -name clk_core -period $core_period [chip_ports clk_core]
  create_clock -name adc_clk -period $adc_period [chip_ports adc_clk]
  create_clock -name jtag_tck -period 50.0 [chip_ports jtag_tck]
}

# LINK CLOCK
# In function the divider's register feeds a kept buffer, and the clock is defined on its output
# so that the tree builder starts below the register.
# In scan the link clock mux passes clk_core, so the clock is defined on the mux output instead.
if {$test_mode} {
  set link_root [kept_pin u_link_clock_mux/u_mux X]
  create_generated_clock -name link_clk -source [chip_ports clk_core] -divide_by 1 $link_root
} else {
  set link_root [kept_pin u_link_clock_root X]
  create_generated_clock -name link_clk -source [chip_ports clk_core] -divide_by 4 $link_root
}

# HOST CLOCK
# Forwarded to the host through the link clock gate and an output pad. Defined on the port, so that
# host data count from the edge at the pin.
create_generated_clock -name host_clk -source $link_root -master_clock link_clk -divide_by 1 \
  [chip_ports host_clk]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
