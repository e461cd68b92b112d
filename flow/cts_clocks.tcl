# CLOCK TREE REPORT
# Latency of every register's active clock edge, taken midway between its early and late arrival,
# at each corner. Every flop and latch of the kit closes on a rising edge at its clock pin, so the
# latency is that of the rising pin transition that the clock's rising or falling edge causes.
# Skew is the spread of those latencies in each domain, which is also given by source edge, since
# the ADC's rising and falling sink groups must stay within the same limit. Each SRAM's clock is
# compared with the registers that take its read data. Macros and dividers are no sinks. All
# clocks have a 50% duty cycle, so a falling source edge lies half a period after the rising one.
set clock_report_file $::env(REPORTS_DIR)/clock_tree_$::clock_report_stage.txt
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow}}]
set skew_limit 0.6

proc clock_pin_latency {pin clock edge corner} {
  sta::with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set period [get_property [get_clocks $clock] period]
  set start [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
  foreach line [split $report \n] {
    if {[regexp "^\\($clock $mark\\) r (\\S+):(\\S+) " $line -> early late] && $early ne "---"} {
      return [expr {($early + $late) / 2.0 - $start}]
    }
  }
  return ""
}

# A register that feeds a generated clock's source, through buffers and inverters, is a divider:
# the root of another clock and no sink.
set ::dividers {}
foreach clock_object [all_clocks] {
  if {![get_property $clock_object is_generated]} continue
  foreach source [get_property $clock_object sources] {
    set pin $source
    for {set depth 0} {$depth < 8} {incr depth} {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        lappend ::dividers [get_full_name $cell]
        break
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} break
      set drivers [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set pin $drivers
    }
  }
}
proc divider {cell} {
  return [expr {[get_full_name $cell] in $::dividers}]
}

proc macro {cell} {
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  return [expr {[$master getType] eq "BLOCK"}]
}

set report [open $clock_report_file w]
puts $report [format "%-10s %-8s %-6s %7s %8s %8s %8s  %s" corner clock edge sinks min_ns max_ns skew_ns verdict]
set ::clock_skew_worst 0.0
foreach corner $corners {
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set domain {}
    foreach edge {rise fall} {
      set latencies {}
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[macro $cell] || [divider $cell]} continue
        set latency [clock_pin_latency $pin $clock $edge $corner]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      if {![llength $latencies]} continue
      lappend domain {*}$latencies
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      puts $report [format "%-10s %-8s %-6s %7d %8.3f %8.3f %8.3f" $corner $clock $edge [llength $latencies] $low $high [expr {$high - $low}]]
    }
    if {![llength $domain]} continue
    set skew [expr {[tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain]}]
    set ::clock_skew_worst [expr {max($::clock_skew_worst, $skew)}]
    puts $report [format "%-10s %-8s %-6s %7d %8.3f %8.3f %8.3f  %s" $corner $clock all [llength $domain] \
      [tcl::mathfunc::min {*}$domain] [tcl::mathfunc::max {*}$domain] $skew \
      [expr {$skew <= $skew_limit ? "met" : "OVER"}]]
  }
}

# SRAM CLOCKS
# A macro's clock should arrive no later than the registers that its read data reaches, through
# buffers and logic, on the same port (A or B).
proc sram_reader_latency {macro port clock corner} {
  set outputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {[string match "${port}_*" [get_property $pin lib_pin_name]]} {
      lappend outputs $pin
    }
  }
  if {![llength $outputs]} {
    return ""
  }
  set earliest ""
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    if {![get_property $cell is_sequential] || [macro $cell]} continue
    foreach clock_pin [get_pins -of_objects $cell] {
      if {![get_property $clock_pin is_clock]} continue
      set latency [clock_pin_latency $clock_pin $clock rise $corner]
      if {$latency ne "" && ($earliest eq "" || $latency < $earliest)} {
        set earliest $latency
      }
    }
  }
  return $earliest
}

puts $report ""
puts $report [format "%-10s %-44s %8s %8s %8s" corner macro_clock_pin latency earliest_reader margin]
set ::sram_clock_margin_worst 1e9
foreach corner $corners {
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach clock_pin [get_pins -of_objects $macro] {
      if {![get_property $clock_pin is_clock]} continue
      sta::with_output_to_variable arrivals [list report_arrival -scene $corner $clock_pin]
      if {![regexp {\((\S+) \^\) r [0-9]} $arrivals -> clock]} continue
      set latency [clock_pin_latency $clock_pin $clock rise $corner]
      if {$latency eq ""} continue
      set port [lindex [split [get_property $clock_pin lib_pin_name] _] 0]
      set earliest [sram_reader_latency $macro $port $clock $corner]
      if {$earliest eq ""} continue
      set margin [expr {$earliest - $latency}]
      set ::sram_clock_margin_worst [expr {min($::sram_clock_margin_worst, $margin)}]
      puts $report [format "%-10s %-44s %8.3f %8.3f %8.3f" $corner [get_full_name $clock_pin] $latency $earliest $margin]
    }
  }
}
close $report
utl::report [format "Clock trees: worst domain skew %.3f ns, worst SRAM clock margin %.3f ns, see %s" \
  $::clock_skew_worst $::sram_clock_margin_worst $clock_report_file]
