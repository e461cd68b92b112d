# TESTER PORTS
# In scan the tester drives every data input and strobes every data output against clk_core at the
# pins. The chip reset is bypassed to every register's clear pin in test mode, so it is timed like data.
set tester_inputs [chip_ports {adc_data* host_in_data* host_in_valid rst_n}]
if {!$scan_shift} {
  lappend tester_inputs {*}[chip_ports scan_en]
}
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

set tester_outputs [chip_ports {host_out_data* host_out_valid}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# sweep_sync still enters its synchronizer, which the chain only passes through.
set_input_delay 0.0 -clock adc_clk [chip_ports sweep_sync]
set_max_delay 8.51 -ignore_clock_latency -from [chip_ports sweep_sync]
set_false_path -hold -from [chip_ports sweep_sync]
