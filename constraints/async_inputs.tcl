# ASYNCHRONOUS INPUTS
# Each gets a nominal clock so that its first register is an endpoint with a bound. The bound then
# replaces the clock's requirement, and hold has no meaning for an input that no clock launches.

# sweep_sync enters a two-flop synchronizer on adc_clk, so only its wire to the first stage is bounded.
set_input_delay 0.0 -clock adc_clk [chip_ports sweep_sync]
set_max_delay $core_period -ignore_clock_latency -from [chip_ports sweep_sync]
set_false_path -hold -from [chip_ports sweep_sync]

# rst_n asserts asynchronously and is released through the reset synchronizers of each domain.
set_input_delay 0.0 -clock clk_core [chip_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [chip_ports rst_n]
set_false_path -hold -from [chip_ports rst_n]
