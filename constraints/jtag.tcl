# JTAG
# TDI and TMS are sampled on the rising edge of TCK, and TDO is launched on the falling edge and
# sampled by the board on the next rising edge.
set jtag_inputs [chip_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -max 20.0 $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max 15.0 [chip_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [chip_ports jtag_tdo]

# TAP reset
# jtag_trst_n clears the TAP asynchronously and is released with TCK stopped or slow. The bound keeps
# its wire inside half a TCK cycle, and hold has no meaning for it.
set_input_delay 0.0 -clock jtag_tck [chip_ports jtag_trst_n]
set_max_delay 25.0 -ignore_clock_latency -from [chip_ports jtag_trst_n]
set_false_path -hold -from [chip_ports jtag_trst_n]
