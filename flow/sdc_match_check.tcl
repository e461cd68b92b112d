# CONSTRAINT QUERIES
# The reader only warns on a query that matches nothing, and write_sdc then drops the constraint, so
# the SDC is read once more here with every query that is not -quiet required to match.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ${query}_as_read
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_as_read {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      utl::error FLW 951 "QUERY $args matches nothing in the constraints"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ${query}_as_read $query
}
