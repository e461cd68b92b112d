# KEPT CELLS
# The RTL places a few named cells for the constraints. They are found by their leaf name, so the
# same files serve the flat netlist of every stage and stop at once if a cell is renamed.
proc kept_pin {cell pin} {
  set found [get_pins -hierarchical */$cell/$pin]
  if {[llength $found] != 1} {
    error "constraints: expected one pin */$cell/$pin, found [llength $found]"
  }
  return $found
}

# PORTS
# A port pattern that matches nothing is an error, so a renamed port cannot drop a constraint.
proc chip_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "constraints: no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}
