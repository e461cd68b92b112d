# SPARE CELLS
# Clusters of spare cells go in after global placement and scan stitching, so that the clock tree,
# repair, routing and fill all see them. Cluster sites follow the logic on a grid that routes
# around the macros and their halos, and every site lies on the standard-cell rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch 150.0
set spare_reach 140.0
set grid 5.0

# The flow sources this file inside a procedure, so the grid that the procedures below share is
# linked to global variables named spare_*.
foreach name {free site logic logic_nodes nx ny nodes} {
  upvar #0 spare_$name $name
}

# CLUSTER CONTENT
# The cones of the 1.1 function ECO (43 cells) map onto this mix, so it stays as planned. Their 12
# a22oi cells are 2:1 muxes with complementary selects, and their and, nor3, a21o, buffer and
# inverter cells come from nand2, nor2, a21oi, buf, inv or a register's Q_N. They used no XOR and
# no register.
set spare_gates {
  inv   sg13g2_inv_2   {A low}
  nand2 sg13g2_nand2_2 {A high B high}
  nor2  sg13g2_nor2_2  {A low B low}
  a21oi sg13g2_a21oi_2 {A1 high A2 high B1 high}
  mux2  sg13g2_mux2_2  {A0 high A1 high S high}
  xor2  sg13g2_xor2_1  {A low B low}
  buf   sg13g2_buf_4   {A high}
}
set spare_flop_pins {D low SCD low SCE low}

# GRID
# A node of the core is free where its centre lies outside every macro and halo.
set x0 [$core xMin]
set y0 [$core yMin]
set step [expr {round($grid * $dbu)}]
set nx [expr {int(ceil(double([$core dx]) / $step))}]
set ny [expr {int(ceil(double([$core dy]) / $step))}]
set nodes [expr {$nx * $ny}]

# Macros and halos
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set left [expr {$left - [$halo xMin]}]
    set bottom [expr {$bottom - [$halo yMin]}]
    set right [expr {$right + [$halo xMax]}]
    set top [expr {$top + [$halo yMax]}]
  }
  # The macro placer leaves its halo as a placement blockage around the macro.
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] \
          && [$area yMax] >= [$box yMax]} {
      set left [expr {min($left, [$area xMin])}]
      set bottom [expr {min($bottom, [$area yMin])}]
      set right [expr {max($right, [$area xMax])}]
      set top [expr {max($top, [$area yMax])}]
    }
  }
  lappend obstacles [list $left $bottom $right $top]
}

proc node_range {low high origin step count} {
  set first [expr {max(0, int(ceil(double($low - $origin) / $step - 0.5)))}]
  set last [expr {min($count - 1, int(floor(double($high - $origin) / $step - 0.5)))}]
  return [list $first $last]
}

set free [lrepeat $nodes 1]
foreach box $obstacles {
  lassign $box left bottom right top
  lassign [node_range $left $right $x0 $step $nx] first_x last_x
  lassign [node_range $bottom $top $y0 $step $ny] first_y last_y
  for {set j $first_y} {$j <= $last_y} {incr j} {
    for {set i $first_x} {$i <= $last_x} {incr i} {
      lset free [expr {$j * $nx + $i}] 0
    }
  }
}

# Row nodes, where a cluster may stand
set site [lrepeat $nodes 0]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  lassign [node_range [$box xMin] [$box xMax] $x0 $step $nx] first_x last_x
  lassign [node_range [$box yMin] [$box yMax] $y0 $step $ny] first_y last_y
  for {set j $first_y} {$j <= $last_y} {incr j} {
    for {set i $first_x} {$i <= $last_x} {incr i} {
      set node [expr {$j * $nx + $i}]
      if {[lindex $free $node]} {
        lset site $node 1
      }
    }
  }
}

# LOGIC
# Every standard cell with a function counts, by the centre of its box. A cell whose node falls in
# a halo's edge counts on the nearest free node beside it.
set logic [lrepeat $nodes 0]
set logic_nodes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set box [$inst getBBox]
  set i [expr {min($nx - 1, max(0, int(([$box xCenter] - $x0) / $step)))}]
  set j [expr {min($ny - 1, max(0, int(([$box yCenter] - $y0) / $step)))}]
  set node [expr {$j * $nx + $i}]
  foreach {di dj} {0 0 0 -1 0 1 -1 0 1 0 -1 -1 1 -1 -1 1 1 1} {
    set x [expr {$i + $di}]
    set y [expr {$j + $dj}]
    if {$x >= 0 && $x < $nx && $y >= 0 && $y < $ny && [lindex $free [expr {$y * $nx + $x}]]} {
      set node [expr {$y * $nx + $x}]
      break
    }
  }
  if {[lindex $logic $node] == 0} {
    lappend logic_nodes $node
  }
  lset logic $node [expr {[lindex $logic $node] + 1}]
}

# Repair buffers each signal pad's net at the core's edge later, so the point where a pad meets the
# core counts as logic too.
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} continue
  set signal 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      set signal 1
    }
  }
  if {!$signal} continue
  set box [$inst getBBox]
  set i [expr {min($nx - 1, max(0, int(([$box xCenter] - $x0) / $step)))}]
  set j [expr {min($ny - 1, max(0, int(([$box yCenter] - $y0) / $step)))}]
  set node -1
  for {set radius 0} {$radius < 40 && $node < 0} {incr radius} {
    for {set dj -$radius} {$dj <= $radius && $node < 0} {incr dj} {
      for {set di -$radius} {$di <= $radius} {incr di} {
        set x [expr {$i + $di}]
        set y [expr {$j + $dj}]
        if {$x >= 0 && $x < $nx && $y >= 0 && $y < $ny && [lindex $site [expr {$y * $nx + $x}]]} {
          set node [expr {$y * $nx + $x}]
          break
        }
      }
    }
  }
  if {$node < 0} continue
  if {[lindex $logic $node] == 0} {
    lappend logic_nodes $node
  }
  lset logic $node [expr {[lindex $logic $node] + 1}]
}

# ROUTED DISTANCE
# Breadth-first search from the cluster nodes over the free nodes. Each node gets its distance in
# grid steps and the index of its nearest cluster. Given the last result, a new cluster only takes
# the nodes that it is nearer to.
proc spread {centres {distance {}} {owner {}}} {
  upvar #0 spare_free free spare_nx nx spare_nodes nodes
  set queue {}
  if {$distance eq ""} {
    set distance [lrepeat $nodes -1]
    set owner [lrepeat $nodes -1]
    set index 0
  } else {
    set index [expr {[llength $centres] - 1}]
    set centres [lrange $centres end end]
  }
  foreach node $centres {
    lset distance $node 0
    lset owner $node $index
    lappend queue $node
    incr index
  }
  set head 0
  while {$head < [llength $queue]} {
    set node [lindex $queue $head]
    incr head
    set next [expr {[lindex $distance $node] + 1}]
    set cluster [lindex $owner $node]
    set i [expr {$node % $nx}]
    set neighbours {}
    if {$i > 0} {lappend neighbours [expr {$node - 1}]}
    if {$i < $nx - 1} {lappend neighbours [expr {$node + 1}]}
    if {$node >= $nx} {lappend neighbours [expr {$node - $nx}]}
    if {$node < $nodes - $nx} {lappend neighbours [expr {$node + $nx}]}
    foreach other $neighbours {
      set known [lindex $distance $other]
      if {($known < 0 || $known > $next) && [lindex $free $other]} {
        lset distance $other $next
        lset owner $other $cluster
        lappend queue $other
      }
    }
  }
  return [list $distance $owner]
}

proc worst_logic {distance} {
  upvar #0 spare_logic_nodes logic_nodes
  set worst -1
  set worst_node -1
  foreach node $logic_nodes {
    set value [lindex $distance $node]
    if {$value > $worst} {
      set worst $value
      set worst_node $node
    }
  }
  return [list $worst $worst_node]
}

proc nearest_site {target_x target_y members} {
  upvar #0 spare_site site spare_nx nx
  set best -1
  set best_cost 0
  foreach node $members {
    if {![lindex $site $node]} continue
    set cost [expr {abs($node % $nx - $target_x) + abs($node / $nx - $target_y)}]
    if {$best < 0 || $cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  return $best
}

# SEEDS
# Farthest-point seeding over the logic: each new seed is the logic node farthest from the seeds
# so far.
set cluster_count [expr {max(1, round($row_area / ($spare_pitch * $spare_pitch)))}]
set centre_x [expr {$nx / 2}]
set centre_y [expr {$ny / 2}]
set centres [list [nearest_site $centre_x $centre_y $logic_nodes]]
lassign [spread $centres] distance owner
while {[llength $centres] < $cluster_count} {
  set farthest -1
  set farthest_node -1
  foreach node $logic_nodes {
    if {[lindex $site $node] && [lindex $distance $node] > $farthest} {
      set farthest [lindex $distance $node]
      set farthest_node $node
    }
  }
  if {$farthest_node < 0} break
  lappend centres $farthest_node
  lassign [spread $centres $distance $owner] distance owner
}

# EVEN REACH
# Each site first moves to the middle of the logic that it serves, in the diagonal coordinates in
# which a Manhattan circle is a square, which evens out the clusters' reach. The best round stands.
proc move_to_middles {centres} {
  upvar #0 spare_nodes nodes spare_nx nx spare_logic logic
  lassign [spread $centres] distance owner
  set count [llength $centres]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set bounds($cluster) {}
    set members($cluster) {}
  }
  for {set node 0} {$node < $nodes} {incr node} {
    set cluster [lindex $owner $node]
    if {$cluster < 0} continue
    lappend members($cluster) $node
    if {![lindex $logic $node]} continue
    set sum [expr {$node % $nx + $node / $nx}]
    set difference [expr {$node % $nx - $node / $nx}]
    if {$bounds($cluster) eq ""} {
      set bounds($cluster) [list $sum $sum $difference $difference]
    } else {
      lassign $bounds($cluster) sum_low sum_high difference_low difference_high
      set bounds($cluster) [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
        [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    }
  }
  set moved {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set node [lindex $centres $cluster]
    set target -1
    if {$bounds($cluster) ne ""} {
      lassign $bounds($cluster) sum_low sum_high difference_low difference_high
      set sum [expr {($sum_low + $sum_high) / 2.0}]
      set difference [expr {($difference_low + $difference_high) / 2.0}]
      set target [nearest_site [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}] $members($cluster)]
    }
    lappend moved [expr {$target < 0 ? $node : $target}]
  }
  return $moved
}

lassign [worst_logic [lindex [spread $centres] 0]] best_worst
set best_centres $centres
for {set round 0} {$round < 10} {incr round} {
  set centres [move_to_middles $centres]
  lassign [worst_logic [lindex [spread $centres] 0]] worst
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_centres $centres
  }
}
set centres $best_centres

# DENSITY FOLLOWING THE LOGIC
# Each site moves halfway to the centroid of the logic that it serves, on the row node nearest that
# point. A round stands only while no logic cell ends farther than the reach, since the centroids
# favour dense logic and leave the sparse edges.
proc move_to_centroids {centres} {
  upvar #0 spare_nodes nodes spare_nx nx spare_logic logic
  lassign [spread $centres] distance owner
  set count [llength $centres]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set sum_x($cluster) 0.0
    set sum_y($cluster) 0.0
    set weight($cluster) 0
    set members($cluster) {}
  }
  for {set node 0} {$node < $nodes} {incr node} {
    set cluster [lindex $owner $node]
    if {$cluster < 0} continue
    lappend members($cluster) $node
    set cells [lindex $logic $node]
    if {$cells == 0} continue
    set sum_x($cluster) [expr {$sum_x($cluster) + $cells * ($node % $nx)}]
    set sum_y($cluster) [expr {$sum_y($cluster) + $cells * ($node / $nx)}]
    incr weight($cluster) $cells
  }
  set moved {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set node [lindex $centres $cluster]
    set target -1
    if {$weight($cluster)} {
      set target_x [expr {($node % $nx + $sum_x($cluster) / $weight($cluster)) / 2.0}]
      set target_y [expr {($node / $nx + $sum_y($cluster) / $weight($cluster)) / 2.0}]
      set target [nearest_site $target_x $target_y $members($cluster)]
    }
    lappend moved [expr {$target < 0 ? $node : $target}]
  }
  return $moved
}

set reach_steps [expr {int($spare_reach / $grid)}]
for {set round 0} {$round < 8} {incr round} {
  set moved [move_to_centroids $centres]
  lassign [worst_logic [lindex [spread $moved] 0]] worst
  if {$worst > $reach_steps} break
  set centres $moved
}

# ROUTING ROOM
# Within 10 um, each cluster takes the row node with the least logic around it where a cluster of
# two rows fits on free rows.
proc local_logic {node} {
  upvar #0 spare_logic logic spare_nx nx spare_ny ny
  set i [expr {$node % $nx}]
  set j [expr {$node / $nx}]
  set cells 0
  for {set dj -3} {$dj <= 3} {incr dj} {
    for {set di -3} {$di <= 3} {incr di} {
      set x [expr {$i + $di}]
      set y [expr {$j + $dj}]
      if {$x >= 0 && $x < $nx && $y >= 0 && $y < $ny} {
        incr cells [lindex $logic [expr {$y * $nx + $x}]]
      }
    }
  }
  return $cells
}

proc cluster_fits {node} {
  upvar #0 spare_site site spare_nx nx spare_ny ny
  set i [expr {$node % $nx}]
  set j [expr {$node / $nx}]
  for {set dj 0} {$dj <= 1} {incr dj} {
    for {set di 0} {$di <= 5} {incr di} {
      set x [expr {$i + $di}]
      set y [expr {$j + $dj}]
      if {$x >= $nx || $y >= $ny || ![lindex $site [expr {$y * $nx + $x}]]} {
        return 0
      }
    }
  }
  return 1
}

proc move_to_room {centres} {
  upvar #0 spare_nx nx spare_ny ny
  set placed {}
  foreach node $centres {
    set i [expr {$node % $nx}]
    set j [expr {$node / $nx}]
    set best -1
    set best_cost 0
    for {set dj -2} {$dj <= 2} {incr dj} {
      for {set di -2} {$di <= 2} {incr di} {
        set x [expr {$i + $di}]
        set y [expr {$j + $dj}]
        if {$x < 0 || $x >= $nx || $y < 0 || $y >= $ny} continue
        set other [expr {$y * $nx + $x}]
        if {![cluster_fits $other]} continue
        set cost [expr {[local_logic $other] + abs($di) + abs($dj)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $other
          set best_cost $cost
        }
      }
    }
    lappend placed [expr {$best < 0 ? $node : $best}]
  }
  return $placed
}
set centres [move_to_room $centres]

# REACH
# Where a logic cell is still farther than the reach, a cluster is added at the farthest one.
for {set added 0} {$added < $cluster_count / 5} {incr added} {
  lassign [worst_logic [lindex [spread $centres] 0]] worst worst_node
  if {$worst <= $reach_steps} break
  set target [nearest_site [expr {$worst_node % $nx}] [expr {$worst_node / $nx}] $logic_nodes]
  if {$target < 0 || $target in $centres} break
  lappend centres {*}[move_to_room [list $target]]
}
lassign [worst_logic [lindex [spread $centres] 0]] worst worst_node

# CLOCK AND RESET
# Each spare flop is a sink of the clk_core tree and a load of the domain's reset, so that a metal
# change can use it without a new cell. Both nets are the ones that most clk_core registers use,
# which is the ungated branch: a net that a clock gate drives never counts, so a spare flop is
# clocked whatever the units are doing.
proc gated_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set clock_nets [dict create]
set reset_nets [dict create]
foreach register [all_registers -clock clk_core -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  foreach {pin counts} {CLK clock_nets RESET_B reset_nets} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && !($pin eq "CLK" && [gated_net [$term getNet]])} {
      dict incr $counts [[$term getNet] getName]
    }
  }
}
if {![dict size $clock_nets] || ![dict size $reset_nets]} {
  utl::error FLW 970 "Spare cells: no clk_core register with a clock and reset net"
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_nets] 0]]

# CELLS
# Spare gates, ties and diodes are dont_touch, so that repair neither uses nor removes them. The
# flops are not, since a dont_touch flop stops the clock tree builder (ODB-0370). The tie nets are
# dont_touch as well, so that repair does not buffer their nine loads.
proc spare_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Spare cells: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set row [lindex [[ord::get_db_block] getRows] 0]
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set row $candidate
      break
    }
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
set spare_count 0
foreach node $centres {
  set x [expr {$x0 + ($node % $nx) * $step}]
  set y [expr {$y0 + ($node / $nx) * $step}]

  # Ties, diode and flop on the first row
  set low_cell [spare_cell spare_${cluster}_tielo sg13g2_tielo $x $y]
  set high_cell [spare_cell spare_${cluster}_tiehi sg13g2_tiehi [expr {$x + round(1.92 * $dbu)}] $y]
  set diode [spare_cell spare_${cluster}_diode sg13g2_antennanp [expr {$x + round(3.84 * $dbu)}] $y]
  set flop [spare_cell spare_${cluster}_flop sg13g2_sdfrbp_1 [expr {$x + round(5.28 * $dbu)}] $y]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  [$low_cell findITerm L_LO] connect $low
  [$high_cell findITerm L_HI] connect $high
  foreach {pin level} $spare_flop_pins {
    [$flop findITerm $pin] connect [set $level]
  }
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net

  # Gates on the row above
  set offset 0
  foreach {type master_name pins} $spare_gates {
    set gate [spare_cell spare_${cluster}_$type $master_name [expr {$x + $offset}] [expr {$y + $row_height}]]
    foreach {pin level} $pins {
      [$gate findITerm $pin] connect [set $level]
    }
    $gate setDoNotTouch 1
    set offset [expr {$offset + [[$gate getMaster] getWidth]}]
  }
  foreach inst [list $low_cell $high_cell $diode] {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr spare_count [expr {[llength $spare_gates] / 3 + 4}]
  incr cluster
}
global_connect

utl::report "Spare cells: $spare_count cells in $cluster clusters on [format %.2f [expr {$row_area / 1e6}]] mm2 of rows"
utl::report "Spare cells: worst routed distance to a cluster [expr {$worst * $grid}] um on a $grid um grid"
utl::report "Spare cells: flops clocked by [$clock_net getName] ([dict get $clock_nets [$clock_net getName]] clk_core\
 registers), reset by [$reset_net getName] ([dict get $reset_nets [$reset_net getName]])"
