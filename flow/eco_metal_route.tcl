# METAL-ONLY ECO: SCRATCH ROUTE
# A scratch session from the pruned DEF. Every net that keeps its wire is made special, with its
# shapes as special wires, so that the router can neither move nor reroute it. Only the new nets
# and the branches of nets that gained pins are left to route, on the ECO layers alone.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_METAL_DIR)/pruned.def

set block [ord::get_db_block]
set start [clock milliseconds]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_term {pin} {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# ROUTE NETS
# A branch is a net of its own in this session: the new pins and the one kept pin nearest them.
set kinds [dict create]
set added [dict create]
set targets [dict create]
set changes [open $::env(ECO_METAL_DIR)/changes.tsv]
foreach line [split [read $changes] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net { dict set kinds [lindex $fields 1] [lindex $fields 2] }
    added { dict set added [lindex $fields 1] [lindex $fields 2] 1 }
    target { dict set targets [lindex $fields 1] [lindex $fields 2] }
  }
}
close $changes

# A pruned net with wire on the ECO layers alone was cleared, to be routed whole.
set pruned [open $::env(ECO_METAL_DIR)/pruned.txt]
foreach line [split [read $pruned] \n] {
  if {[lindex [split $line \t] 1] eq "whole"} {
    dict set kinds [lindex [split $line \t] 0] whole
  }
}
close $pruned

set routes {}
set route_nets [dict create]
set target_boxes {}
set index 0
dict for {name kind} $kinds {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::report "Metal ECO: $name keeps one pin or none and is left without wire"
    continue
  }
  if {$kind eq "whole"} {
    lappend routes [list [$net getName] $name]
    dict set route_nets [$net getName] 1
  } elseif {$kind eq "branch"} {
    set branch [odb::dbNet_create $block eco_metal_branch_$index]
    incr index
    foreach pin [list {*}[dict keys [dict get $added $name]] [dict get $targets $name]] {
      set term [find_term $pin]
      $term disconnect
      $term connect $branch
    }
    set box [[find_term [dict get $targets $name]] getBBox]
    set margin $::env(ECO_METAL_PIN_MARGIN)
    lappend target_boxes [list [$net getName] [$branch getName] [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend routes [list [$branch getName] $name]
    dict set route_nets [$branch getName] 1
  }
}

# HELD NETS
set held 0
set held_shapes 0
set held_wires {}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::report "Metal ECO: $held nets held with $held_shapes shapes, [llength $routes] nets to route,\
 [expr {([clock milliseconds] - $start) / 1000.0}] s"

# ROUTING
set instances [llength [$block getInsts]]
set_routing_layers -signal $::env(ECO_METAL_GLOBAL_LAYERS)
global_route -guide_file $::env(ECO_METAL_DIR)/scratch.guide
detailed_route -bottom_routing_layer $::env(ECO_METAL_BOTTOM_LAYER) -top_routing_layer $::env(ECO_METAL_TOP_LAYER) \
  -output_drc $::env(ECO_METAL_DIR)/route_drc.rpt {*}$::env(ECO_METAL_ROUTE_ARGS)

# VIOLATIONS
# In this session a branch's kept pin belongs to the branch, while the old wire on it is still the
# net's own. The router counts the two as a short or a small area on that pin, which are one net
# in the layout, so those alone are let pass.
proc scratch_only {sources box} {
  foreach target $::target_boxes {
    lassign $target net branch x0 y0 x1 y1
    if {[lsort -unique $sources] ni [list [lsort [list $net $branch]] [list $net] [list $branch]]} continue
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x0 && $by0 >= $y0 && $bx1 <= $x1 && $by1 <= $y1} {
      return 1
    }
  }
  return 0
}

set violations 0
set passed 0
set drc_file [open $::env(ECO_METAL_DIR)/route_drc.rpt]
set units [$block getDbUnitsPerMicron]
set number {([-0-9.]+)}
set pattern "violation type: (\[^\n]*)\n\\s*srcs: (\[^\n]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\)"
set report [read $drc_file]
close $drc_file
set entries [regexp -all -inline $pattern $report]
if {[llength $entries] / 7 != [regexp -all -line {^\s*violation type} $report]} {
  utl::error FLW 744 "Metal ECO: route_drc.rpt has violations in a form that this step cannot read"
}
foreach {all type sources x0 y0 x1 y1} $entries {
  set nets {}
  foreach source $sources {
    lappend nets [string map {net: {}} $source]
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  if {[scratch_only $nets $box]} {
    incr passed
  } else {
    incr violations
  }
}
if {$violations} {
  utl::error FLW 740 "Metal ECO: $violations routing violations left, see route_drc.rpt"
}
utl::report "Metal ECO: no routing violation left, $passed on kept pins of branches let pass"
if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 741 "Metal ECO: the router added [expr {[llength [$block getInsts]] - $instances}] cells"
}
foreach route $routes {
  if {[[find_net [lindex $route 0]] getWire] eq "NULL"} {
    utl::error FLW 742 "Metal ECO: [lindex $route 1] was not routed"
  }
}

# ANTENNAS
# A fault is mended by the cluster's diode, named on the net in the patch, or by bridges on the
# ECO layers. A new cell is no remedy here. A branch is checked alone here and with its whole net
# in the last step.
set antenna_faults 0
set index 0
foreach route $routes {
  incr antenna_faults [check_antennas -net [lindex $route 0] -report_file $::env(ECO_METAL_DIR)/antenna_$index.txt]
  incr index
}
if {$antenna_faults} {
  utl::error FLW 743 "Metal ECO: $antenna_faults antenna faults on the new wires; connect the cluster's\
 sg13g2_antennanp to the net in the patch"
}

# The held wires are dropped again before the DEF is written, since the scratch DEF serves only for
# the routed nets' wiring, and some patches are too narrow for special wire.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}

set routes_file [open $::env(ECO_METAL_DIR)/routes.txt w]
foreach route $routes {
  puts $routes_file [join $route " "]
}
close $routes_file
write_def $::env(ECO_METAL_DIR)/scratch_routed.def
utl::report "Metal ECO: [llength $routes] nets routed in [expr {([clock milliseconds] - $start) / 1000.0}] s"
