# JTAG
# TDI and TMS are sampled on the rising edge of TCK, and TDO is launched on the falling edge. The
# board samples TDO on the next rising edge. In scan the tester forces TMS and TDI and strobes TDO
# at the times of its TAP cycle, so the windows follow that table.
set jtag_inputs [chip_ports {jtag_tms jtag_tdi}]
if {$test_mode} {
  set tap_input_delay [expr {$tester(tap_period) - $tester(tck_rise) + $tester(tap_force)}]
  set tap_output_delay [expr {$tester(tck_rise) - $tester(tap_strobe)}]
  set_input_delay -clock jtag_tck -max $tap_input_delay $jtag_inputs
  set_input_delay -clock jtag_tck -min $tap_input_delay $jtag_inputs
  set_output_delay -clock jtag_tck -max $tap_output_delay [chip_ports jtag_tdo]
  set_output_delay -clock jtag_tck -min $tap_output_delay [chip_ports jtag_tdo]
} else {
  set_input_delay -clock jtag_tck -max 20.0 $jtag_inputs
  set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
  set_output_delay -clock jtag_tck -max 15.0 [chip_ports jtag_tdo]
  set_output_delay -clock jtag_tck -min 0.0 [chip_ports jtag_tdo]
}

# TAP reset
# jtag_trst_n clears the TAP asynchronously and is released with TCK stopped or slow. The bound keeps
# its wire inside half a TCK cycle, and hold has no meaning for it.
set_input_delay 0.0 -clock jtag_tck [chip_ports jtag_trst_n]
set_max_delay 25.0 -ignore_clock_latency -from [chip_ports jtag_trst_n]
set_false_path -hold -from [chip_ports jtag_trst_n]
