# The global connection of the SRAM array supply (VDDARRAY!) is dropped, so that pin of every SRAM
# stays on no net.
rename add_global_connection add_global_connection_planned
proc add_global_connection {args} {
  if {[lsearch -exact $args {^VDDARRAY!$}] >= 0} {
    return
  }
  add_global_connection_planned {*}$args
}

source $::env(PROJECT_DIR)/flow/power_grid.tcl
