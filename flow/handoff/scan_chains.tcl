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

# DESIGN AND SHIFT CONSTRAINTS
set layout $::env(HANDOFF_DEF)
read_def $layout
if {[info exists ::env(HANDOFF_FAULT)] && $::env(HANDOFF_FAULT) ne ""} {
  source $::env(HANDOFF_FAULT)
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set chain_count $::env(SCAN_CHAINS)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# CELL CLASSES
# Buffers and inverters come from the Liberty functions. A latch is a cell with a timing arc from
# its data pin to its output, which a flop has not.
array set buffer_kind {}
proc buffer_kind {cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::buffer_kind($master)]} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} {
      set ::buffer_kind($master) other
    } elseif {[get_property $lib_cell is_buffer]} {
      set ::buffer_kind($master) buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set ::buffer_kind($master) inverter
    } else {
      set ::buffer_kind($master) other
    }
  }
  return $::buffer_kind($master)
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

proc clock_pins {cell} {
  return [get_pins -of_objects $cell -filter "is_clock"]
}

proc is_latch_data {pin} {
  set cell [get_cells -of_objects $pin]
  foreach output [output_pins $cell] {
    foreach edge [concat {*}[get_timing_edges -from $pin -to $output]] {
      if {[$edge role] eq "Latch D to Q"} {
        return 1
      }
    }
  }
  return 0
}

# SCAN PATH LOADS
# The stages that a net feeds through buffers and inverters: a flop by its SCD pin, a latch by its
# data pin, or the chain's scan-out buffer. Parity counts the inversions on the way.
proc scan_loads {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set pin_name [get_property $pin lib_pin_name]
      if {[regexp {(^|/)u_scan_out_buf_(\d+)$} [plain [get_full_name $cell]] -> _ number]} {
        lappend found [list out $cell $parity $number]
        continue
      }
      set kind [buffer_kind $cell]
      if {$kind eq "buffer" || $kind eq "inverter"} {
        set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
        foreach output [output_pins $cell] {
          lappend pending [list [get_nets -quiet -of_objects $output] $next_parity]
        }
      } elseif {$pin_name eq "SCD" && [llength [clock_pins $cell]] == 1} {
        lappend found [list flop $cell $parity $pin]
      } elseif {[llength [clock_pins $cell]] == 1 && [is_latch_data $pin]} {
        lappend found [list lockup $cell $parity $pin]
      }
    }
  }
  return $found
}

# STAGE OUTPUTS
# Each output of a stage passes the stored bit on, inverted where the Liberty function is the
# complement of the internal state.
proc stage_outputs {cell parity} {
  set sources {}
  foreach output [output_pins $cell] {
    set lib_pin [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $output lib_pin_name]] 0]
    set function [$lib_pin function]
    if {$function eq "IQ"} {
      lappend sources [list [get_nets -quiet -of_objects $output] $parity]
    } elseif {$function eq "IQN"} {
      lappend sources [list [get_nets -quiet -of_objects $output] [expr {1 - $parity}]]
    } else {
      fail "output [get_full_name $output] has function '$function', not the stored state"
    }
  }
  return $sources
}

# SCAN-OUT PATH
# From the scan-out buffer to an output port, through every cell arc that the shift constraints leave
# enabled. Case analysis on test mode selects the scan-out multiplexer's scan input.
proc scan_out_ports {cell parity} {
  set found {}
  set pending [list [list [lindex [output_pins $cell] 0] $parity]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver parity
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend found [list [get_full_name $port] $parity]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load [get_cells -of_objects $pin]
      foreach output [output_pins $load] {
        foreach edge [concat {*}[get_timing_edges -from $pin -to $output]] {
          if {[$edge role] ne "combinational" || [$edge is_disabled_constant]} continue
          switch [$edge sense] {
            positive_unate { lappend pending [list $output $parity] }
            negative_unate { lappend pending [list $output [expr {1 - $parity}]] }
            default { fail "scan-out path through [get_full_name $pin] is not unate" }
          }
        }
      }
    }
  }
  return $found
}

# SCAN-IN NET
# The chain starts at the core side of the pad that its scan-in port enters.
proc scan_in_net {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    fail "no scan-in port $port_name"
  }
  set net [get_nets -quiet $port_name]
  if {$net eq "" || [get_full_name [get_ports -quiet -of_objects $net]] ne [get_full_name $port]} {
    fail "no net of the port name joins scan-in port $port_name"
  }
  # The bond pad on the same net has no core side.
  set pads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction!=output"] {
    set cell [get_cells -of_objects $pin]
    if {[llength [output_pins $cell]]} {
      lappend pads $cell
    }
  }
  if {[llength $pads] != 1} {
    fail "scan-in port $port_name enters [llength $pads] cells with a core side, not one pad"
  }
  set pad [lindex $pads 0]
  set outputs [output_pins $pad]
  if {[llength $outputs] != 1} {
    fail "scan-in pad [get_full_name $pad] has [llength $outputs] outputs"
  }
  return [list [get_nets -of_objects [lindex $outputs 0]] [plain [get_full_name $pad]]]
}

# CLOCK OF A STAGE
# The clock pin's active transition is the one that its setup check to the scan data pin names: the
# capturing edge of a flop, the closing edge of a latch. The timer's clock arrival for that transition
# starts at the clock source with the edge of the clock that causes it.
proc stage_clock {cell data_pin} {
  set pins [clock_pins $cell]
  set name [plain [get_full_name $cell]]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] clock pins"
  }
  set clock_pin [lindex $pins 0]
  set transitions {}
  foreach edge [concat {*}[get_timing_edges -from $clock_pin -to $data_pin]] {
    if {[$edge role] ne "setup"} continue
    foreach arc [$edge timing_arcs] {
      lappend transitions [$arc from_edge]
    }
  }
  set transitions [lsort -unique $transitions]
  if {[llength $transitions] != 1} {
    fail "$name: setup check from its clock pin names transitions '$transitions'"
  }
  set pin_transition [expr {$transitions eq "^" ? "rise" : "fall"}]

  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name: [llength $clocks] clocks reach [get_full_name $clock_pin] in shift"
  }
  set clock [lindex $clocks 0]
  set vertex [lindex [sta::Pin_vertices $clock_pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $pin_transition max]
  if {$path eq "NULL"} {
    fail "$name: no clock arrival at [get_full_name $clock_pin]"
  }
  while {[set start [$path start_path]] ne "NULL" && $start ne $path} {
    set path $start
  }
  set source_pin [$path pin]
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  if {[get_full_name $source_pin] ni $sources} {
    fail "$name: clock arrival starts at [get_full_name $source_pin], not at a source of [get_name $clock]"
  }
  set edge [expr {[$path edge] eq "^" ? "rise" : "fall"}]
  return [list [get_name $clock] $edge [clock_tree_of $clock_pin]]
}

# CLOCK TREE ROOT
# The pin that drives the clock net once the tree's buffers and inverters are passed: a pad, a clock
# mux or a clock gate, as the stitching step named it before the tree was built.
proc clock_tree_of {clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      fail "clock net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {[buffer_kind $cell] eq "other"} {
      return [plain [get_full_name $driver]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  fail "clock of [get_full_name $clock_pin] passes more than 64 buffers"
}

# TRACE
set rows {}
set summaries {}
set inversions {}
array set owner {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "adc_data\[$chain\]"
  lassign [scan_in_net $scan_in] net pad
  set sources [list [list $net 0]]
  set position 0
  set flops 0
  set lockups 0
  set last $pad
  while {1} {
    set found {}
    foreach source $sources {
      lappend found {*}[scan_loads {*}$source]
    }
    if {[llength $found] == 0} {
      fail "chain $chain is broken after $last (position [expr {$position - 1}]): no scan input, latch or scan-out buffer follows"
    }
    if {[llength $found] > 1} {
      set names [lmap item [lrange $found 0 3] {plain [get_full_name [lindex $item 1]]}]
      fail "chain $chain forks after $last: [join $names {, }]"
    }
    lassign [lindex $found 0] kind cell parity extra
    set name [plain [get_full_name $cell]]
    if {$kind eq "out"} {
      if {$extra != $chain} {
        fail "chain $chain from $scan_in ends on scan-out buffer $extra"
      }
      set ends [scan_out_ports $cell $parity]
      if {[llength $ends] != 1} {
        fail "chain $chain: scan-out buffer $name reaches [llength $ends] output ports, not one pad"
      }
      lassign [lindex $ends 0] scan_out parity
      break
    }
    if {[info exists owner($name)]} {
      fail "$name is reached twice, by chain $owner($name) and chain $chain"
    }
    set owner($name) $chain
    lassign [stage_clock $cell $extra] clock edge tree
    lappend rows [join [list $chain $position $name $kind $clock $edge $tree] \t]
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    if {$parity} {
      lappend inversions "$chain:$position"
    }
    incr position
    set last $name
    set sources [stage_outputs $cell $parity]
  }
  lappend summaries "# chain $chain scan_in $scan_in scan_out $scan_out length $flops lockups $lockups"
  if {$parity} {
    lappend inversions "$chain:out"
  }
  puts "chain $chain: $scan_in to $scan_out, $flops flops and $lockups lockup latches"
}

# OUTPUT
set output [open $::env(HANDOFF_CHAINS) w]
puts $output "# Generated by flow/handoff/scan_chains.tcl (make handoff-files) from [file tail $layout]\
  with $::env(HANDOFF_SDC). Do not edit."
puts $output "# Length is the number of shift cycles, one per flop, as ScanLength in the STIL protocol gives it.\
  Lockups counts the lockup latches, listed below with kind lockup, which pass the bit within its cycle."
puts $output "# Position 0 is nearest the scan-in pad. Edge is the capturing edge of a flop and the closing\
  edge of a latch."
foreach line $summaries {
  puts $output $line
}
if {[llength $inversions]} {
  puts $output "# inverted against the scan-in pin (chain:position): [join $inversions { }]"
} else {
  puts $output "# No stage holds its bit inverted against the scan-in pin, and no scan-out pin inverts it."
}
puts $output [join {chain position cell kind clock edge tree} \t]
foreach row $rows {
  puts $output $row
}
close $output
puts "PASS: [llength $rows] stages in $chain_count chains written to $::env(HANDOFF_CHAINS)"
