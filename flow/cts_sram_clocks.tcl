# SRAM CLOCKS
# Each SRAM's read data goes to registers of the same clock, and the read takes 6.8 ns of the period
# at the slow corner, so the SRAM's clock must not arrive after theirs. The tree builder balances
# the SRAMs with the registers, and where one arrives late at either corner, a clock cell of its own
# goes in next to its pins, fed from the lowest net up the tree that makes it early enough. An
# inverter takes the place of the buffer where the net falls on the clock's rising edge. An SRAM
# that arrives more than 0.45 ns before the domain's latest register would break the domain's
# skew limit of 0.6 ns with what routing adds, so a net that makes it that early is not taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_target 0.02
set sram_clock_lead_limit 0.45
set sram_clock_fanout_limit 8

proc latest_register {clock} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[macro [get_cells -of_objects $pin]]} continue
    set latency [clock_pin_latency $pin $clock rise slow]
    if {$latency ne "" && $latency > $latest} {
      set latest $latency
    }
  }
  return $latest
}

proc sram_clock_name {pin} {
  sta::with_output_to_variable arrivals [list report_arrival -scene slow $pin]
  if {[regexp {\((\S+) \^\) r [0-9]} $arrivals -> clock]} {
    return $clock
  }
  return ""
}

proc sram_clock_margin {macro port pin clock} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set latency [clock_pin_latency $pin $clock rise $corner]
    set earliest [sram_reader_latency $macro $port $clock $corner]
    if {$latency eq "" || $earliest eq ""} {
      return ""
    }
    set margin [expr {$earliest - $latency}]
    if {$worst eq "" || $margin < $worst} {
      set worst $margin
    }
  }
  return $worst
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set added 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [$block findInst [get_full_name $macro]]
  set groups [dict create]
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_clock]} continue
    set port [lindex [split [get_property $pin lib_pin_name] _] 0]
    dict lappend groups $port $pin
  }

  dict for {port pins} $groups {
    set pin [lindex $pins 0]
    set clock [sram_clock_name $pin]
    if {$clock eq ""} continue
    set margin [sram_clock_margin $macro $port $pin $clock]
    if {$margin eq "" || $margin >= $sram_clock_target} continue
    set before $margin

    # Nets up the tree through buffers and inverters, each with its polarity at the pins
    set iterms [lmap pin $pins { $inst findITerm [get_property $pin lib_pin_name] }]
    set leaf_net [[lindex $iterms 0] getNet]
    set ancestors {}
    set net $leaf_net
    set inversions 0
    for {set level 0} {$level < 12} {incr level} {
      set driver [driver_iterm $net]
      if {$driver eq ""} break
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName] -> kind]} break
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend ancestors $net [expr {$inversions % 2}]
    }
    if {![llength $ancestors]} continue

    # New clock cell beside the pins, moved up the tree until the SRAM is early enough
    set name "sram_clock_$added"
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output_net
    }
    set pin_box [[lindex $iterms 0] getBBox]
    set box [$inst getBBox]
    set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
    set below [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]

    set cell ""
    set source ""
    foreach {net inverted} $ancestors {
      if {[llength [$net getITerms]] - 1 >= $sram_clock_fanout_limit} continue
      if {$cell ne ""} {
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
      }
      set master [[ord::get_db] findMaster [expr {$inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]]
      set cell [odb::dbInst_create $block $master $name]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output_net
        }
      }
      $cell setLocation [$pin_box xMin] [expr {$below ? [$box yMin] - $halo - [$master getHeight] : [$box yMax] + $halo}]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      set source $net
      estimate_parasitics -placement
      if {[clock_pin_latency $pin $clock rise slow] < [latest_register $clock] - $sram_clock_lead_limit} {
        set margin ""
        break
      }
      set margin [sram_clock_margin $macro $port $pin $clock]
      if {$margin ne "" && $margin >= $sram_clock_target} break
    }
    if {$cell eq ""} {
      utl::error FLW 980 "[get_full_name $macro] $port: no net up the tree has a load to spare"
    }

    # A net early enough leads the domain by too much: the pins go back to their leaf.
    if {$margin eq ""} {
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      utl::warn FLW 981 [format "%s %s: clock margin %.3f ns kept, since a net early enough leads the domain by over %.2f ns" \
        [get_full_name $macro] $port $before $sram_clock_lead_limit]
      continue
    }

    # The old leaf cell goes if nothing else hangs on it
    if {[llength [$leaf_net getITerms]] == 1} {
      set old [[driver_iterm $leaf_net] getInst]
      odb::dbInst_destroy $old
      odb::dbNet_destroy $leaf_net
    }
    incr added
    utl::report [format "%s %s: clock margin %.3f ns, now %.3f ns with %s %s fed from %s" [get_full_name $macro] $port \
      $before $margin [[$cell getMaster] getName] $name [$source getName]]
  }
}
utl::report "SRAM clocks: $added clock cells added"
estimate_parasitics -placement
