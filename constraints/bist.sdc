# The flow reads a copy of this file from its results folder, and then finds the pieces from the
# project root.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/pins.tcl]} {
  set constraints_dir constraints
}
source $constraints_dir/pins.tcl
source $constraints_dir/grade.tcl

set adc_period 20.0
set test_mode 0
source $constraints_dir/clocks.tcl

# CASE ANALYSIS
# Test mode off: the link mux passes the divider, the ADC falling-edge flops get the inverted clock,
# and the reset synchronizers are in use.
set_case_analysis 0 [kept_pin u_test_mode_buf X]
# BIST runs capture port A on clk_core, so its read data are timed in the core domain.
set_case_analysis 1 [kept_pin u_write_clock_mux/u_mux S]
# scan_en is tied low on the board in function.
set_case_analysis 0 [chip_ports scan_en]

source $constraints_dir/environment.tcl
source $constraints_dir/adc.tcl
source $constraints_dir/host.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/async_inputs.tcl
source $constraints_dir/crossings.tcl
