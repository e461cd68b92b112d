# FUNCTION ECO ON THE ROUTED DATABASE
# The cones written by eco_cones.tcl replace the fan-in of the changed registers. New cells take
# the prefix eco_function_ and new fill cells eco_fill_. Every start cell keeps its master and
# place, and only nets whose pins change are routed again. The stage ends in an error, before its
# database is written, if a listed register is missing or any start cell has moved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PROJECT_DIR)/flow/cts_modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/eco_wires.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set cell_prefix eco_function_
set fill_prefix eco_fill_
set step_times {}
set step_start [clock milliseconds]

proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
  set ::step_start $now
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc wire_hash {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [zlib crc32 [lsort $shapes]]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [plain [$term getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_snapshot {} {
  set pins [dict create]
  foreach net [signal_nets] {
    dict set pins [plain [$net getName]] [net_pins $net]
  }
  return $pins
}

proc kept_cell {inst} {
  set leaf [lindex [split [plain [$inst getName]] /] end]
  foreach pattern $::env(KEPT_CELLS) {
    if {[string match $pattern $leaf]} {
      return 1
    }
  }
  return 0
}

# Worst setup and hold slack of each scene, from its worst path of each group.
proc scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    set worst {}
    foreach check {max min} {
      sta::with_output_to_variable paths [list report_checks -scenes $scene -path_delay $check -group_path_count 1 -format end]
      set low ""
      foreach line [split $paths \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
          if {$low eq "" || $slack < $low} {
            set low $slack
          }
        }
      }
      lappend worst $low
    }
    lappend slacks [get_name $scene] $worst
  }
  return $slacks
}

# Worst setup and hold slack at the D pins of the patched registers, over every scene.
proc register_slacks {} {
  set setup ""
  set hold ""
  foreach pin [all_registers -data_pins] {
    if {![dict exists $::patched_registers [plain [get_full_name $pin]]]} continue
    foreach {check slack} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {$slack ne "" && ([set $check] eq "" || $slack < [set $check])} {
        set $check $slack
      }
    }
  }
  return [list [format %.3f $setup] [format %.3f $hold]]
}

# ROUTING LAYERS
# As for the first route, so that new nets stay on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set start_cells [plain [$inst getName]] [list [[$inst getMaster] getName] {*}$location \
    [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_wires [dict create]
foreach net [signal_nets] {
  dict set start_wires [plain [$net getName]] [wire_hash $net]
}
set start_pins [pin_snapshot]
step_done "start state"

# CONES
set cone_registers {}
set cone_cells {}
set leaves [dict create]
set cone_file [open $::env(ECO_CONES)]
foreach line [split [read $cone_file] \n] {
  switch [lindex $line 0] {
    register { lappend cone_registers [lrange $line 1 end] }
    cell { lappend cone_cells [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
  }
}
close $cone_file

# REGISTERS
set old_data_nets {}
set register_insts {}
foreach entry $cone_registers {
  lassign $entry name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} {
    utl::error FLW 713 "Function ECO: register $name is not in the layout"
  }
  lappend register_insts $inst
}

# LEAVES
# Each leaf net of the netlist is found in the layout at its driver's pin of the same name. A pin
# that the layout leaves open gets a net of its own once the patch begins.
set leaf_terms [dict create]
dict for {net_name driver} $leaves {
  if {[lindex $driver 0] eq "port"} {
    set term [$block findBTerm [lindex $driver 1]]
    if {$term eq "NULL"} {
      utl::error FLW 711 "Function ECO: port [lindex $driver 1] of leaf $net_name is not in the layout"
    }
    dict set leaf_terms $net_name [list net [$term getNet]]
    continue
  }
  lassign $driver kind inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 712 "Function ECO: leaf driver $inst_name/$pin_name is not in the layout"
  }
  dict set leaf_terms $net_name [list pin [$inst findITerm $pin_name]]
}

extract_wires $::env(RESULTS_DIR)/5_5_eco_function_before.spef
set ::clock_report_stage eco_function_before
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
set patched_registers [dict create]
foreach entry $cone_registers {
  dict set patched_registers "[lindex $entry 0]/D" 1
}
set slacks_before [scene_slacks]
set registers_before [register_slacks]
step_done "timing before"

# FILLERS OUT
set start_fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set start_fillers [plain [$inst getName]] 1
  }
}
remove_fillers
foreach name [dict keys $start_fillers] {
  if {[$block findInst $name] ne "NULL"} {
    dict unset start_fillers $name
  }
}
global_route -start_incremental

# NEW CELLS
set layout_nets [dict create]
set new_nets {}
proc new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] "${::cell_prefix}net_[llength $::new_nets]"]
  lappend ::new_nets $net
  return $net
}
dict for {net_name leaf} $leaf_terms {
  lassign $leaf kind term
  if {$kind eq "pin"} {
    if {[$term getNet] eq "NULL"} {
      $term connect [new_net]
    }
    set term [$term getNet]
  }
  dict set layout_nets $net_name $term
}

set index 0
set new_cells {}
foreach entry $cone_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master "${cell_prefix}cell_$index"]
  incr index
  lappend new_cells $inst
  foreach {pin_name net_name} $connections {
    if {![dict exists $layout_nets $net_name]} {
      dict set layout_nets $net_name [new_net]
    }
    [$inst findITerm $pin_name] connect [dict get $layout_nets $net_name]
  }
}

# D PINS
foreach entry $cone_registers inst $register_insts {
  set data [$inst findITerm D]
  set old_net [$data getNet]
  if {$old_net ne "NULL"} {
    lappend old_data_nets $old_net
    $data disconnect
  }
  $data connect [dict get $layout_nets [lindex $entry 1]]
}
step_done "patch"

# DEAD GATES
# Gates whose outputs drive nothing are removed, and their input nets looked at again, until none
# is left. Registers, pads, macros, physical cells and the kept cells stay.
proc net_has_loads {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getIoType] eq "INOUT"} {
      return 1
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

proc dead_gate {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [kept_cell $inst]} {
    return 0
  }
  set outputs 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      incr outputs
      if {[$term getNet] ne "NULL" && [net_has_loads [$term getNet]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set swept_cells [dict create]
set removed_nets {}
set pending {}
foreach net $old_data_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] || ![dead_gate [$term getInst]]} continue
    set inst [$term getInst]
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
        lappend pending [[$other getNet] getName]
      }
    }
    dict set swept_cells [plain [$inst getName]] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    break
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend removed_nets [plain [$net getName]]
    odb::dbNet_destroy $net
  }
}
step_done "sweep"

# PLACEMENT
# Every start cell is locked while the new cells find legal sites, and gets its own status back
# at the end. A new cell starts at the mean of what it connects to: the driver of each start net
# it reads, the registers on its own nets, and the other new cells, which settle over a few rounds.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [plain [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
  }
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
  set fixed {}
  set movable {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set start_net [expr {![string match "${cell_prefix}net_*" [$net getName]]}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend movable $other_inst
      } elseif {!$start_net || [$other isOutputSignal]} {
        lappend fixed [centre $other_inst]
      }
    }
  }
  dict set anchors $inst $fixed
  dict set neighbours $inst $movable
}

set register_points {}
foreach inst $register_insts {
  lappend register_points [centre $inst]
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set positions [dict create]
foreach inst $new_cells {
  set fixed [dict get $anchors $inst]
  dict set positions $inst [mean [expr {[llength $fixed] ? $fixed : $register_points}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $positions $other]
    }
    dict set positions $inst [mean $points]
  }
}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set largest_move 0.0
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  lassign [centre $inst] final_x final_y
  set move [expr {hypot($final_x - $x, $final_y - $y) / [$block getDbUnitsPerMicron]}]
  if {$move > $largest_move} {
    set largest_move $move
  }
}
step_done "placement"

# ROUTING
# The wires of every net whose pins changed are removed, and the router wires those nets again
# around the others.
proc route_changed_nets {reference} {
  foreach net [signal_nets] {
    set name [plain [$net getName]]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_function_drc.rpt
  set drc_file [open $::env(REPORTS_DIR)/5_5_eco_function_drc.rpt]
  set ::routing_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}

route_changed_nets $start_pins
step_done "routing"

# REPAIR
# Limits, setup and hold in every mode on extracted wires. Start cells are held as they are, so the
# repair can only add buffers and size the new cells. The limits keep no margin: with the routed
# repair's 20% on loads and 40% on slews, a start net that passes sign-off got a buffer too.
extract_wires $::env(RESULTS_DIR)/5_5_eco_function.spef
set slacks_patched [scene_slacks]
set registers_patched [register_slacks]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [plain [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
set pins_before_repair [pin_snapshot]
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_missed_only -sequence buffer -skip_buffer_removal -skip_last_gasp -skip_placing_again

set repair_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before_repair $name]} {
    lappend repair_cells $inst
  } elseif {[dict get $cells_before_repair $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells [plain $name]
  }
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $repair_cells] {
  $inst rename "${cell_prefix}buffer_$index"
  lappend new_cells $inst
  incr index
}
if {[llength $repair_cells] || [llength $resized_cells]} {
  detailed_placement
  route_changed_nets $pins_before_repair
} else {
  global_route -end_incremental
}
step_done "repair"

# ANTENNAS
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_function_antenna.txt]
step_done "antenna check"

# FILLERS BACK
# A removed filler comes back with its own name, master and place unless a new cell overlaps it.
# The gaps left are filled with new fill cells of their own prefix.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set new_boxes {}
foreach inst $new_cells {
  lappend new_boxes [$inst getBBox]
}
set removed_fillers [dict create]
foreach name [lsort [dict keys $start_fillers]] {
  lassign [dict get $start_cells $name] master_name x y orient status
  set master [$db findMaster $master_name]
  set covered 0
  foreach box $new_boxes {
    if {[overlaps $box $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    dict set removed_fillers $name $master_name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
global_connect

# START CELLS
# Each start cell that is still there gets its status and dont_touch back, and must have kept its
# master, place and orientation.
set moved {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master_name x y orient status kept
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
  if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  utl::error FLW 714 "Function ECO: [llength $moved] start cells moved or changed master, first [lindex $moved 0]"
}
set lost {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL" && ![dict exists $swept_cells $name] && ![dict exists $removed_fillers $name]} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  utl::error FLW 715 "Function ECO: [llength $lost] start cells were removed by other steps, first [lindex $lost 0]"
}
check_placement
step_done "fill and checks"

# WIRES
# A net counts as routed again where its shapes differ from the start. Nets whose pins did not
# change, but whose wires the router moved to make way, are counted apart.
set final_pins [pin_snapshot]
set rerouted {}
set neighbours_moved {}
foreach net [signal_nets] {
  set name [plain [$net getName]]
  set hash [wire_hash $net]
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $hash} continue
  if {![dict exists $start_wires $name] && $hash eq ""} continue
  lappend rerouted $name
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [dict get $final_pins $name]} {
    lappend neighbours_moved $name
  }
}
set rerouted [lsort $rerouted]
set neighbours_moved [lsort $neighbours_moved]

extract_wires $::env(RESULTS_DIR)/5_5_eco_function.spef
set ::clock_report_stage eco_function
source $::env(PROJECT_DIR)/flow/cts_clocks.tcl
source $::env(PROJECT_DIR)/flow/cts_timing.tcl
set slacks_after [scene_slacks]
set registers_after [register_slacks]
step_done "timing after"

# CHANGES
# One line a changed cell or net, for the report and for the frozen check's exceptions.
set added {}
set added_fill {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $start_cells $name]} continue
  if {[string match "${fill_prefix}*" $name]} {
    lappend added_fill [list $name [[$inst getMaster] getName]]
  } else {
    lappend added [list $name [[$inst getMaster] getName]]
  }
}
set changes [open $::env(ECO_FUNCTION_CHANGES) w]
puts $changes "kind\tname\tmaster"
foreach entry [lsort -index 0 $added] {
  puts $changes "added\t[join $entry \t]"
}
foreach entry [lsort -index 0 $added_fill] {
  puts $changes "added_filler\t[join $entry \t]"
}
foreach name [lsort [dict keys $swept_cells]] {
  puts $changes "removed\t$name\t[dict get $swept_cells $name]"
}
foreach name [lsort [dict keys $removed_fillers]] {
  puts $changes "removed_filler\t$name\t[dict get $removed_fillers $name]"
}
foreach name [lsort $resized_cells] {
  puts $changes "resized\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $rerouted {
  puts $changes "rerouted\t$name\t"
}
close $changes

set report [open $::env(ECO_FUNCTION_REPORT) w]
puts $report "Function ECO on [file tail $::env(ECO_START_ODB)]"
puts $report ""
puts $report [format "%-34s %8s" item count]
foreach {item count} [list \
  "registers patched" [llength $register_insts] \
  "cone cells added" [llength $cone_cells] \
  "largest cone cell move (um)" [format %.1f $largest_move] \
  "repair buffers added" [llength $repair_cells] \
  "new cells resized by repair" [llength $resized_cells] \
  "gates swept" [dict size $swept_cells] \
  "nets removed with them" [llength $removed_nets] \
  "fillers removed" [dict size $removed_fillers] \
  "fillers restored" [expr {[dict size $start_fillers] - [dict size $removed_fillers]}] \
  "fill cells added" [llength $added_fill] \
  "start cells moved or resized" [llength $moved] \
  "nets rerouted" [llength $rerouted] \
  "of which untouched neighbours" [llength $neighbours_moved] \
  "routing violations" $routing_violations \
  "antenna violations" $antenna_violations] {
  puts $report [format "%-34s %8s" $item $count]
}
puts $report ""
puts $report [format "%-22s %9s %9s %9s %9s %9s %9s" scene setup_start hold_start setup_patch hold_patch setup_end hold_end]
foreach {scene before} $slacks_before {
  puts $report [format "%-22s %9s %9s %9s %9s %9s %9s" $scene {*}$before {*}[dict get $slacks_patched $scene] \
    {*}[dict get $slacks_after $scene]]
}
puts $report [format "%-22s %9s %9s %9s %9s %9s %9s" "patched registers" {*}$registers_before {*}$registers_patched \
  {*}$registers_after]
puts $report ""
puts $report [format "%-22s %9s" step seconds]
foreach {step seconds} $step_times {
  puts $report [format "%-22s %9.1f" $step $seconds]
}
if {[llength $neighbours_moved]} {
  puts $report ""
  puts $report "Untouched nets whose wires moved:"
  foreach name $neighbours_moved {
    puts $report "  $name"
  }
}
close $report

write_db $::env(ECO_FUNCTION_ODB)
write_sdc $::env(RESULTS_DIR)/5_5_eco_function.sdc
utl::report "Function ECO: [llength $added] cells added, [dict size $swept_cells] gates and\
 [dict size $removed_fillers] fillers removed, [llength $rerouted] nets rerouted\
 ([llength $neighbours_moved] untouched); see $::env(ECO_FUNCTION_REPORT)"
