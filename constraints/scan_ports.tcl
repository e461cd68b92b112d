# TESTER PORTS
# The tester forces every data input at its force time and strobes every data output at its strobe
# time, before the pulse, against clk_core at the pins. An input therefore changes that long after
# the previous rising edge, and an output is strobed that long before the next one. The chip reset
# is bypassed to every register's clear pin in test mode, so it is timed like data.
set tester_inputs [chip_ports {adc_data* host_in_data* host_in_valid rst_n}]
if {!$scan_shift} {
  lappend tester_inputs {*}[chip_ports scan_en]
}
set tester_input_delay [expr {$tester(scan_period) - $tester(scan_rise) + $tester(scan_force)}]
set_input_delay -clock clk_core -max $tester_input_delay $tester_inputs
set_input_delay -clock clk_core -min $tester_input_delay $tester_inputs

set tester_outputs [chip_ports {host_out_data* host_out_valid}]
set tester_output_delay [expr {$tester(scan_rise) - $tester(scan_strobe)}]
set_output_delay -clock clk_core -max $tester_output_delay $tester_outputs
set_output_delay -clock clk_core -min $tester_output_delay $tester_outputs

# sweep_sync still enters its synchronizer, which the chain only passes through.
set_input_delay 0.0 -clock adc_clk [chip_ports sweep_sync]
set_max_delay $core_period -ignore_clock_latency -from [chip_ports sweep_sync]
set_false_path -hold -from [chip_ports sweep_sync]
