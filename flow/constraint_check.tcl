# CONSTRAINT CHECK
# The flow stops on an endpoint or output that no constraint times, a register that no clock
# reaches, and a combinational loop. A constraint that matches nothing is stopped after synthesis,
# where the SDC is read again with every query required to match.
set report $::env(REPORTS_DIR)/constraint_check_$::constraint_stage.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
# A forwarded clock's own output port is a clock source, not a data endpoint, and is passed over.
set report_file [open $report]
set findings 0
set heading ""
foreach line [split [read $report_file] \n] {
  if {[regexp -nocase {^warning} $line]} {
    set heading $line
    if {![string match -nocase "*unconstrained endpoint*" $line]} {
      incr findings
    }
  } elseif {[string match -nocase "*unconstrained endpoint*" $heading] && [string trim $line] ne ""} {
    set port [get_ports -quiet [string trim $line]]
    if {[llength $port] == 0 || ![sta::is_clock_src [sta::get_port_pin $port]]} {
      incr findings
    }
  }
}
close $report_file
if {$findings} {
  utl::error FLW 950 "$findings constraint gaps after $::constraint_stage, see $report"
}
utl::report "Constraints: every endpoint timed, every register clocked"
