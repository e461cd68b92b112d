# HOST LINK
# Both directions count from the rising edge of host_clk at its pin.
set host_inputs [chip_ports {host_in_data* host_in_valid}]
set_input_delay -clock host_clk -max 15.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs

# Outputs are valid 12 ns after the edge at the pin, and the rest of the period is the host's.
set host_outputs [chip_ports {host_out_data* host_out_valid}]
set_output_delay -clock host_clk -max $host_output_delay $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs
