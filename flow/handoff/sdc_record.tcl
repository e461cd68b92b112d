# ARGUMENTS
# A mode's SDC file, and the chip's port bits as direction and name pairs
lassign $argv sdc_file port_list
set port_direction [dict create]
foreach {direction name} $port_list {
  dict set port_direction $name $direction
}
set clock_names {}

proc emit {args} {
  puts [join $args \t]
}

# OPTIONS
# Splits a command's arguments into options and positional values. Options in `flags` take no value,
# those in `valued` take one, and any other option stops the run, so that no setting passes unread.
proc parse_options {command arguments flags valued} {
  set options [dict create]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {[string match -* $argument] && ![string is double -strict $argument]} {
      if {$argument in $flags} {
        dict set options $argument 1
      } elseif {$argument in $valued} {
        incr i
        dict set options $argument [lindex $arguments $i]
      } else {
        error "$command: option $argument is not known to the protocol check"
      }
    } else {
      lappend positional $argument
    }
  }
  return [list $options $positional]
}

# OBJECTS
# Every object is a string with its kind in front, such as port:adc_data[3], so that a record shows
# what a command was given.
proc objects_of {kind values} {
  set found {}
  foreach value $values {
    foreach item $value {
      if {[string match $kind:* $item]} {
        lappend found [string range $item [string length $kind:] end]
      }
    }
  }
  return $found
}

proc get_ports {args} {
  global port_direction
  lassign [parse_options get_ports $args {-quiet -nocase} {}] options patterns
  set found {}
  foreach pattern [concat {*}$patterns] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    dict for {name direction} $port_direction {
      set bus [regsub {\[[0-9]+\]$} $name ""]
      if {$name eq $pattern || $bus eq $pattern || [string match $glob $name]} {
        lappend matched port:$name
      }
    }
    if {[llength $matched] == 0 && ![dict exists $options -quiet]} {
      error "get_ports: no port of the chip matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc all_inputs {args} {
  return [ports_of_direction input]
}

proc all_outputs {args} {
  return [ports_of_direction output]
}

proc ports_of_direction {wanted} {
  global port_direction
  set found {}
  dict for {name direction} $port_direction {
    if {$direction eq $wanted} {
      lappend found port:$name
    }
  }
  return $found
}

# Pins, cells and nets stand for themselves. The check looks only at ports and clocks.
proc get_pins {args} {
  lassign [parse_options get_pins $args {-hierarchical -quiet -nocase} {}] options patterns
  return [lmap pattern [concat {*}$patterns] {string cat pin: $pattern}]
}

proc get_cells {args} {
  lassign [parse_options get_cells $args {-hierarchical -quiet -nocase} {}] options patterns
  return [lmap pattern [concat {*}$patterns] {string cat cell: $pattern}]
}

proc get_nets {args} {
  lassign [parse_options get_nets $args {-hierarchical -quiet -nocase} {}] options patterns
  return [lmap pattern [concat {*}$patterns] {string cat net: $pattern}]
}

proc get_clocks {args} {
  global clock_names
  lassign [parse_options get_clocks $args {-quiet -nocase} {}] options patterns
  set found {}
  foreach pattern [concat {*}$patterns] {
    set matched [lsearch -all -inline -glob $clock_names $pattern]
    if {[llength $matched] == 0} {
      error "get_clocks: no clock matches $pattern"
    }
    foreach name $matched {
      lappend found clock:$name
    }
  }
  return $found
}

proc all_clocks {} {
  global clock_names
  return [lmap name $clock_names {string cat clock: $name}]
}

proc clock_name {value} {
  set names [objects_of clock [list $value]]
  if {[llength $names] == 0} {
    set names $value
  }
  if {[llength $names] != 1} {
    error "expected one clock, got $value"
  }
  return [lindex $names 0]
}

# CLOCKS
proc create_clock {args} {
  global clock_names
  lassign [parse_options create_clock $args {-add} {-name -period -waveform -comment}] options positional
  if {![dict exists $options -period]} {
    error "create_clock: no period"
  }
  set period [dict get $options -period]
  set sources [concat {*}$positional]
  if {[dict exists $options -name]} {
    set name [dict get $options -name]
  } else {
    set name [lindex [concat [objects_of port $sources] [objects_of pin $sources]] 0]
  }
  if {[dict exists $options -waveform]} {
    set waveform [dict get $options -waveform]
  } else {
    set waveform [list 0.0 [expr {$period / 2.0}]]
  }
  lappend clock_names $name
  emit clock $name $period [join $waveform] [dict exists $options -add] [join $sources]
}

proc create_generated_clock {args} {
  global clock_names
  lassign [parse_options create_generated_clock $args {-add -invert -combinational} \
    {-name -source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift -comment}] \
    options positional
  set name [dict get $options -name]
  set master ""
  if {[dict exists $options -master_clock]} {
    set master [clock_name [dict get $options -master_clock]]
  }
  set divide [expr {[dict exists $options -divide_by] ? [dict get $options -divide_by] : 1}]
  set multiply [expr {[dict exists $options -multiply_by] ? [dict get $options -multiply_by] : 1}]
  set shaped [expr {[dict exists $options -edges] || [dict exists $options -edge_shift] \
    || [dict exists $options -duty_cycle] || [dict exists $options -invert]}]
  lappend clock_names $name
  emit generated $name [join [dict get $options -source]] $master $divide $multiply $shaped \
    [join [concat {*}$positional]]
}

# PORT DELAYS
proc port_delay {kind arguments} {
  lassign [parse_options set_$kind $arguments \
    {-max -min -rise -fall -clock_fall -add_delay -source_latency_included -network_latency_included} \
    {-clock -reference_pin}] options positional
  if {[llength $positional] != 2} {
    error "set_$kind: expected a value and objects, got $positional"
  }
  lassign $positional value objects
  set clock ""
  if {[dict exists $options -clock]} {
    set clock [clock_name [dict get $options -clock]]
  }
  set limits {}
  foreach limit {max min} {
    if {[dict exists $options -$limit]} {
      lappend limits $limit
    }
  }
  if {[llength $limits] == 0} {
    set limits {max min}
  }
  set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
  set data_edges {}
  foreach data_edge {rise fall} {
    if {[dict exists $options -$data_edge]} {
      lappend data_edges $data_edge
    }
  }
  set others [lsearch -all -inline -glob [dict keys $options] {-*_included}]
  if {[dict exists $options -reference_pin]} {
    lappend others -reference_pin
  }
  foreach object $objects {
    if {![string match port:* $object]} {
      error "set_$kind: $object is not a port"
    }
    foreach limit $limits {
      emit $kind [string range $object 5 end] $clock $edge $limit $value [dict exists $options -add_delay] \
        [join $data_edges] [join $others]
    }
  }
}

proc set_input_delay {args} {
  port_delay input_delay $args
}

proc set_output_delay {args} {
  port_delay output_delay $args
}

# CASE VALUES AND EXCEPTIONS
proc set_case_analysis {value objects} {
  foreach name [objects_of port [list $objects]] {
    emit case $name $value
  }
}

# An exception is recorded with the ports that it names, wherever they stand in its arguments.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  proc $command {args} [format {emit exception %s [join [objects_of port $args]]} $command]
}

# Commands that cannot move a clock edge or a port window
foreach command {set_clock_uncertainty set_timing_derate set_propagated_clock set_load set_driving_cell
                 set_input_transition set_max_transition set_max_capacitance set_max_fanout
                 set_clock_groups set_clock_transition set_units} {
  proc $command {args} {}
}

proc unknown {command args} {
  error "$command is not known to the protocol check"
}

# MODE
# The SDC and the pieces that it sources run against the commands above, which only record what
# they are given. Each clock, port delay, case value and exception is one line of tab-separated
# fields.
source $sdc_file
