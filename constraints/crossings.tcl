# CLOCK DOMAIN CROSSINGS
# clk_core, adc_clk and jtag_tck are asynchronous. Every crossing between them ends on a synchronizer
# or on data qualified by one, so each direction is bounded to one core period of wire and logic,
# and hold is not checked across them. Between adc_clk and link_clk only the scan chains cross,
# through lockup latches, and they take the same bound.
foreach {launch capture} {
  adc_clk clk_core
  clk_core adc_clk
  adc_clk link_clk
  link_clk adc_clk
  jtag_tck clk_core
  clk_core jtag_tck
} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
