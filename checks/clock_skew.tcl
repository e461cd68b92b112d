# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef \
    $platform/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN AND PARASITICS
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# INSERTION AT EACH SINK
# Latency is the arrival of the pin's capturing edge less the time of the source edge that launched
# it, so falling-edge groups fed through an inverter count with the rising group of their clock.
proc capture_edge {pin} {
  if {[get_property $pin name] eq "GATE"} {
    return fall
  }
  return rise
}

proc insertion {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex [capture_edge $pin] max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

set limit $::env(CHECK_SKEW_LIMIT)
set failures 0
set measured 0
# A register or macro can have clock pins on several clocks, so each pin goes to the clocks that reach it.
set candidates [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical -filter "is_macro"] -filter "is_clock"]]
array set sinks_of {}
set unclocked {}
foreach pin $candidates {
  set full_name [get_full_name $pin]
  if {[info exists seen($full_name)]} continue
  set seen($full_name) 1
  # The link clock's divider flops are the root of link_clk, not sinks of clk_core.
  if {[string match "*u_clock_reset/divider_count*" $full_name]} continue
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    lappend unclocked $full_name
  }
  foreach clock $clocks {
    lappend sinks_of([get_name $clock]) $pin
  }
}

set report ""
if {$::env(CHECK_SKEW_REPORT) ne ""} {
  set report [open $::env(CHECK_SKEW_REPORT) w]
  puts $report "clock\tsink\tinsertion_ns"
}

puts [format "%-10s %6s %8s %8s %8s  %s" clock sinks min_ns max_ns skew_ns "latest sink"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists sinks_of($name)]} {
    puts [format "%-10s %6d  no register sinks" $name 0]
    continue
  }
  set sinks $sinks_of($name)
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set latency [insertion $pin]
    if {$latency eq ""} {
      puts "FAIL: no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    if {$report ne ""} {
      puts $report [format "%s\t%s\t%.4f" $name [get_full_name $pin] $latency]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  if {$earliest eq ""} continue
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f  %s" $name [llength $sinks] [lindex $earliest 0] \
    [lindex $latest 0] $skew [lindex $latest 1]]
  incr measured
  if {$skew > $limit} {
    puts "FAIL: $name skew [format %.3f $skew] ns over $limit ns, from [lindex $earliest 1] to [lindex $latest 1]"
    incr failures
  }
}

if {$report ne ""} {
  close $report
}
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins are reached by no clock, first [lindex $unclocked 0]"
  incr failures
}
if {$measured == 0} {
  puts "FAIL: no clock with register sinks"
  exit 1
}
if {$failures} {
  exit 1
}
puts "PASS: clock skew within $limit ns in each of $measured domains"
