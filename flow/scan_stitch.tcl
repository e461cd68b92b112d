# SCAN CHAIN STITCHING
# Chains are cut from one list of the scan flops, sorted by clock tree and then along a serpentine
# through the placement, so each chain is compact and changes tree as seldom as possible. A lockup
# latch follows the last flop of each tree inside a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {int(40 * $dbu)}]

# The tree of a flop is the pin that drives its clock net: a port or a clock mux. A clock gate's
# branch belongs to the tree of the gate's own clock, since the tree builder balances it with that
# tree and scan shift holds every gate open.
proc clock_tree_of {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^sg13g2_s?lgcp_\d+$} [[$driver getMaster] getName]]} {
        return [clock_tree_of $driver CLK]
      }
      return "[$driver getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

# A synchronizer's first stage (meta in sync_2ff, stage in reset_sync) may not end a chain.
proc synchronizer_first_stage {inst} {
  set leaf [lindex [split [string map {\\ {}} [$inst getName]] /] end]
  return [regexp {^(meta|stage)(\[\d+\])?(\$\S*)?$} $leaf]
}

set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend entries [list [clock_tree_of $inst] $row $along [$inst getName] $inst]
}
set entries [lsort -index 2 -integer $entries]
set entries [lsort -index 1 -integer $entries]
set entries [lsort -index 0 $entries]
set total [llength $entries]
if {$total < $chain_count} {
  utl::error FLW 960 "only $total scan flops for $chain_count chains"
}

# CHAIN ENDS
proc chain_input_net {index} {
  set pad [[ord::get_db_block] findInst u_pad_adc_data_$index]
  return [[$pad findITerm p2c] getNet]
}
proc chain_output_pin {index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*u_scan_out_buf_$index" [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst findITerm A]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "expected one scan-out buffer u_scan_out_buf_$index, found [llength $found]"
  }
  return [lindex $found 0]
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tcell\tclock_tree"
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $entries $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # Move a synchronizer's first stage away from the chain's end.
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k >= 0 && [synchronizer_first_stage [lindex $members $k 4]]} {incr k -1} {}
  if {$k < 0} {
    utl::error FLW 962 "chain $chain holds only synchronizer first stages"
  }
  if {$k != $last} {
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
  }

  set previous_net [chain_input_net $chain]
  set previous_tree ""
  set previous_inst ""
  set position 0
  foreach member $members {
    lassign $member tree row along name inst
    if {$previous_inst ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
      set tie_net [new_net scan_lockup_high_${chain}_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [new_net scan_lockup_q_${chain}_$lockups]
      [$latch findITerm Q] connect $previous_net
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      puts $chain_file "$chain\t$position\t[$latch getName]\tlockup"
      incr position
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    puts $chain_file "$chain\t$position\t$name\t$tree"
    incr position
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net ${name}_scan_q]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_tree $tree
    set previous_inst $inst
  }
  set output [chain_output_pin $chain]
  set buffer [$output getInst]
  $buffer setDoNotTouch 0
  $output disconnect
  $output connect $previous_net
  $buffer setDoNotTouch 1
  utl::report "Scan chain $chain: $length flops, scan-in adc_data\[$chain\], scan-out u_scan_out_buf_$chain"
}
close $chain_file
utl::report "Scan: $total flops in $chain_count chains, $lockups lockup latches"
