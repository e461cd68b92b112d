# ROUTED REPAIR
# A session on the routed database for what only extracted wires show: loads over a pin's limit
# on long nets that pass around the SRAM rows, and setup and hold ends that the estimates left
# within a few tens of picoseconds. Every mode and corner is timed on extracted wires. Sign-off
# extracts with another engine, which read a long scan-in wire 0.47 ns slower (a 300 fF load and
# a 0.9 ns slew at its flop), so loads keep 20% and slews 40% in hand here, and setup 0.3 ns.
# Only changed nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PROJECT_DIR)/flow/cts_modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_DIR)/flow/eco_wires.tcl
extract_wires $::env(RESULTS_DIR)/5_4_eco.spef

set ::clock_report_stage eco_before
source $::env(PROJECT_DIR)/flow/cts_timing.tcl

# REPAIR
remove_fillers
set cells_before [llength [get_cells *]]
global_route -start_incremental

# LINK DIVIDER CLOCK
# The link clock divider is no sink of the tree. It is clocked about 1.2 ns ahead of the core's
# registers, so that the link tree built on its output meets them. In the scan modes it is a scan
# flop like the others, and sign-off holds every register on a port path within 3% of the tester
# cycle (1.2 ns) of the mean arrival, which the 2.3 tree missed by 0.05 ns. Clock buffers go in front
# of its clock pin until it lies within 1.05 ns of the mean of the core's registers at the slow
# corner. The link tree moves later by as much, and the repair below times the result.
set ::clock_report_stage eco_before
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
set divider_lead_limit 1.05

proc core_register_mean {corner} {
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set cell [get_cells -of_objects $pin]
    if {[macro $cell] || [divider $cell]} continue
    set latency [clock_pin_latency $pin clk_core rise $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set core_mean [core_register_mean slow]
foreach name [lsort -unique $::dividers] {
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq "" || [clock_pin_latency $clock_pin clk_core rise slow] eq ""} continue
  for {set step 0} {$step <= 4} {incr step} {
    set lead [expr {$core_mean - [clock_pin_latency $clock_pin clk_core rise slow]}]
    utl::report [format "Link divider: %s %.3f ns ahead of the core's mean at the slow corner" $name $lead]
    if {$lead <= $divider_lead_limit || $step == 4} break
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -buffer_name link_divider_clock \
      -net_name link_divider_clock]
    set_dont_touch $buffer
  }
  if {$lead > $divider_lead_limit} {
    utl::error FLW 971 [format "%s stays %.3f ns ahead of the core's mean" $name $lead]
  }
}
repair_design -cap_margin 20 -slew_margin 40
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# REMAINING HOLD ENDS
# Repair can leave an end that it cannot pad without a cost on a shared path, such as a scan-in pin
# behind the pad that also feeds the capture registers. Each such end gets a delay cell in front of
# its own pin, the smallest that covers the miss, where its setup slack in every mode leaves room
# for the cell's delay at the slow corner (about 0.3 ns for sg13g2_dlygate4sd1_1, 0.8 ns for
# sg13g2_dlygate4sd3_1).
set padded 0
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $hold >= 0.0 || $setup eq ""} continue
  if {$hold > -0.05 && $setup > 0.35} {
    set cell sg13g2_dlygate4sd1_1
  } elseif {$setup > 1.0} {
    set cell sg13g2_dlygate4sd3_1
  } else {
    continue
  }
  set delay [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_delay -net_name eco_hold_delay]
  set_dont_touch $delay
  incr padded
}
utl::report "Routed repair: $padded hold ends padded by hand"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
utl::report "Routed repair: [expr {[llength [get_cells *]] - $cells_before}] cells added"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_wires $::env(RESULTS_DIR)/5_4_eco.spef
set ::clock_report_stage eco
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
