# The flow reads a copy of this file from its results folder, and then finds the pieces from the
# project root.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/pins.tcl]} {
  set constraints_dir constraints
}
source $constraints_dir/pins.tcl
source $constraints_dir/grade.tcl

# The tester drives clk_core and adc_clk in phase, with the pulse of its scan cycle.
source $constraints_dir/tester_timing.tcl
set test_mode 1
set scan_shift 1
source $constraints_dir/clocks.tcl

# CASE ANALYSIS
# Test mode on: the link mux passes clk_core, the ADC falling-edge flops take the rising edge, and
# every reset comes from rst_n.
set_case_analysis 1 [kept_pin u_test_mode_buf X]
# Capture port A stays on adc_clk, which the tester drives.
set_case_analysis 0 [kept_pin u_write_clock_mux/u_mux S]
# Shift: the scan enable is held high by the tester for the whole load and unload.
set_case_analysis 1 [chip_ports scan_en]

source $constraints_dir/environment.tcl
source $constraints_dir/scan_ports.tcl
source $constraints_dir/jtag.tcl

# CLOCK DOMAIN CROSSINGS
# jtag_tck stays asynchronous to the tester clocks, and the TAP is idle in scan. Its crossings to the
# core keep the bound of function and no hold check.
foreach {launch capture} {jtag_tck clk_core clk_core jtag_tck} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
