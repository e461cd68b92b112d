# METAL-ONLY ECO: PATCH
# Reads the routed base database and the patch, checks the patch, reconnects the named pins and
# writes the patched database and DEF with every wire still in place. The list of changes tells
# the later steps which nets to prune, which to route and which pins to route them to.
read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]
set out $::env(ECO_METAL_DIR)
set faults {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc fault {message} {
  lappend ::faults $message
  utl::warn FLW 730 "Metal ECO: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_term {pin} {
  set slash [string last / $pin]
  return [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc pin_name {term} {
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $::env(ECO_TIE_MASTERS)} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] in {INPUT INOUT}} {
      return $term
    }
  }
  return ""
}

proc net_loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# SPARES
# A spare is named by the spare stage's pattern and is one of its cell types. An unused spare gate
# is dont_touch; spare flops never are.
set spare_pattern $::env(ECO_SPARE_PATTERN)
set spare_masters $::env(ECO_SPARE_MASTERS)

proc spare_check {inst name} {
  set leaf [lindex [split [plain [$inst getName]] /] end]
  set master [$inst getMaster]
  if {![string match $::spare_pattern $leaf] || [$master getName] ni $::spare_masters} {
    fault "$name is not a spare cell ([$master getName])"
    return 0
  }
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    fault "$name is a spare gate without dont_touch, so an earlier change already uses it"
    return 0
  }
  return 1
}

# PATCH
# One statement a line: revision VALUE, net NET PIN..., move PIN NET. Lines starting with # are
# comments.
set revision ""
set net_lines {}
set move_lines {}
set patch_file [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $patch_file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    revision {
      set revision [lindex $line 1]
      if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
        fault "line $line_number: revision $revision is not a 4-bit value"
        set revision ""
      }
    }
    net {
      if {[llength $line] < 3} {
        fault "line $line_number: a net needs at least one spare pin"
      } else {
        lappend net_lines [list $line_number [lindex $line 1] [lrange $line 2 end]]
      }
    }
    move {
      if {[llength $line] != 3} {
        fault "line $line_number: move takes a pin and a net"
      } else {
        lappend move_lines [list $line_number {*}[lrange $line 1 2]]
      }
    }
    default {
      fault "line $line_number: unknown statement [lindex $line 0]"
    }
  }
}
close $patch_file

# PIN CHECKS
# Each named pin must exist on a placed cell, since a metal change can add no cell. A pin is named
# once, and a spare input must still be on its cluster's tie net, a spare output still loose.
set connections {}
set named [dict create]
set spares_used [dict create]
set new_nets [dict create]

proc lookup_pin {line_number pin_text} {
  set slash [string last / $pin_text]
  set inst_name [string range $pin_text 0 [expr {$slash - 1}]]
  set pin [string range $pin_text [expr {$slash + 1}] end]
  set inst [find_inst $inst_name]
  if {$slash < 1 || $inst eq "NULL"} {
    fault "line $line_number: $pin_text needs a new cell, since $inst_name is not in the layout"
    return ""
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
    fault "line $line_number: $pin_text needs a new cell, since [[$inst getMaster] getName] has no signal pin $pin"
    return ""
  }
  if {[dict exists $::named $pin_text]} {
    fault "line $line_number: $pin_text is named twice (first on line [dict get $::named $pin_text])"
    return ""
  }
  dict set ::named $pin_text $line_number
  return $term
}

foreach entry $net_lines {
  lassign $entry line_number net_name pins
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    dict set new_nets $net_name 1
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    fault "line $line_number: $net_name is a supply or clock net, which a metal change leaves alone"
    continue
  }
  set drivers 0
  foreach pin_text $pins {
    set term [lookup_pin $line_number $pin_text]
    if {$term eq ""} continue
    set inst [$term getInst]
    if {![spare_check $inst $pin_text]} continue
    set current [$term getNet]
    if {[$term isOutputSignal]} {
      incr drivers
      if {$current ne "NULL" && [net_loads $current] > 0} {
        fault "line $line_number: $pin_text already drives [plain [$current getName]]"
        continue
      }
      if {$net ne "NULL" && [net_driver $net] ne ""} {
        fault "line $line_number: $net_name already has a driver, so $pin_text would be a second one"
        continue
      }
    } elseif {$current ne "NULL" && ![tie_net $current]} {
      fault "line $line_number: $pin_text is already taken by [plain [$current getName]]"
      continue
    }
    dict set spares_used [plain [$inst getName]] [[$inst getMaster] getName]
    lappend connections [list $term $net_name]
  }
  if {[dict exists $new_nets $net_name] && $drivers == 0} {
    fault "line $line_number: new net $net_name has no driver among its pins"
  }
}

# Only input pins of logic cells move, and only onto a net that exists or that the patch makes.
foreach entry $move_lines {
  lassign $entry line_number pin_text net_name
  set term [lookup_pin $line_number $pin_text]
  if {$term eq ""} continue
  set inst [$term getInst]
  set leaf [lindex [split [plain [$inst getName]] /] end]
  if {[string match $spare_pattern $leaf]} {
    fault "line $line_number: $pin_text is a spare pin, which belongs on a net line"
    continue
  }
  if {![$term isInputSignal]} {
    fault "line $line_number: $pin_text is not an input pin"
    continue
  }
  if {[$inst isDoNotTouch]} {
    fault "line $line_number: $pin_text is on a dont_touch cell"
    continue
  }
  if {[find_net $net_name] eq "NULL" && ![dict exists $new_nets $net_name]} {
    fault "line $line_number: $net_name is neither in the layout nor made by a net line"
    continue
  }
  lappend connections [list $term $net_name]
}

# REVISION
# Each bit's net joins either its tie-high or its tie-low cell, and the other tie drives a net of
# its own with no load. A change of value swaps the two ties' nets; the TAP's pin stays on the
# bit's net.
proc joined {term} {
  set net [$term getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set revision_moves {}
set revision_before ""
if {$revision ne "" || $::env(ECO_REVISION_REQUIRED)} {
  set value 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set high [find_inst [string map [list @ $bit] $::env(ECO_REVISION_HIGH)]]
    set low [find_inst [string map [list @ $bit] $::env(ECO_REVISION_LOW)]]
    if {$high eq "NULL" || $low eq "NULL"} {
      fault "revision bit $bit has no tie pair in the layout"
      continue
    }
    set high_pin [$high findITerm L_HI]
    set low_pin [$low findITerm L_LO]
    if {[joined $high_pin] == [joined $low_pin]} {
      fault "revision bit $bit must join exactly one of its tie cells"
      continue
    }
    set now [joined $high_pin]
    set value [expr {$value | ($now << $bit)}]
    if {$revision eq "" || (($revision >> $bit) & 1) == $now} continue
    lappend revision_moves [list $high_pin $low_pin]
  }
  set revision_before $value
}

if {[llength $faults]} {
  utl::error FLW 731 "Metal ECO: the patch is refused, [llength $faults] faults, first: [lindex $faults 0]"
}

# START STATE
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [pin_name $term]
    }
  }
  foreach term [$net getBTerms] {
    lappend pins [plain [$term getName]]
  }
  return [lsort $pins]
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [list $net [net_pins $net] [$net isDoNotTouch]]
    $net setDoNotTouch 0
  }
}

# RECONNECTION
# dont_touch is cleared on each spare used, since the database refuses to reconnect its pins, and
# stays cleared. The revision cells get theirs back.
dict for {name master} $spares_used {
  [find_inst $name] setDoNotTouch 0
}
foreach net_name [dict keys $new_nets] {
  odb::dbNet_create $block $net_name
}
foreach connection $connections {
  lassign $connection term net_name
  set net [find_net $net_name]
  touch $net
  touch [$term getNet]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}
foreach move $revision_moves {
  set kept {}
  set nets {}
  foreach term $move {
    lappend kept [[$term getInst] isDoNotTouch]
    lappend nets [$term getNet]
    [$term getInst] setDoNotTouch 0
    touch [$term getNet]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  foreach term $move net [lreverse $nets] keep $kept {
    if {$net ne "NULL"} {
      $term connect $net
    }
    [$term getInst] setDoNotTouch $keep
  }
}

# CHANGED NETS
# A net that only lost pins is pruned. A net that gained pins keeps its wires and gets a branch
# from its new pins to the nearest pin that it kept. A new net, or one that kept no pin, is routed
# whole.
proc centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_boxes {term} {
  set boxes {}
  set transform [[$term getInst] getTransform]
  foreach mpin [[$term getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

set changes [open $out/changes.tsv w]
set report_nets {}
dict for {name entry} $touched {
  lassign $entry net pins_before kept
  $net setDoNotTouch $kept
  set pins_after [net_pins $net]
  if {$pins_after eq $pins_before} continue
  set added {}
  set kept_pins {}
  foreach pin $pins_after {
    if {$pin in $pins_before} {
      lappend kept_pins $pin
    } else {
      lappend added $pin
    }
  }
  set removed {}
  foreach pin $pins_before {
    if {$pin ni $pins_after} {
      lappend removed $pin
    }
  }
  if {[dict exists $new_nets $name] || ![llength $kept_pins]} {
    set kind whole
  } elseif {[llength $added]} {
    set kind branch
  } else {
    set kind prune
  }
  lappend report_nets [list [plain $name] $kind [llength $added] [llength $removed]]
  puts $changes "net\t[plain $name]\t$kind"
  foreach term [$net getITerms] {
    set pin [pin_name $term]
    if {$pin ni $pins_after} continue
    set role [expr {$pin in $added ? "added" : "kept"}]
    foreach box [pin_boxes $term] {
      puts $changes "$role\t[plain $name]\t$pin\t[join $box \t]"
    }
  }
  foreach pin $removed {
    foreach box [pin_boxes [find_term $pin]] {
      puts $changes "removed\t[plain $name]\t$pin\t[join $box \t]"
    }
  }
  if {$kind eq "branch"} {
    lassign [centre [find_term [lindex $added 0]]] x y
    set best ""
    foreach term [$net getITerms] {
      if {[pin_name $term] ni $kept_pins} continue
      lassign [centre $term] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [pin_name $term]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 732 "Metal ECO: [plain $name] keeps no instance pin to branch from"
    }
    puts $changes "target\t[plain $name]\t[lindex $best 1]"
  }
}

# Via layers, for the pruning of wires in the DEF.
foreach via [[ord::get_db_tech] getVias] {
  puts $changes "via\t[$via getName]\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]"
}
foreach via [$block getVias] {
  puts $changes "via\t[$via getName]\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]"
}
dict for {name master} $spares_used {
  puts $changes "spare\t$name\t$master"
}
close $changes

# dont_touch does not pass through DEF, so its cells and nets are listed for the last step.
set kept_list [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept_list "inst [list [$inst getName]]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept_list "net [list [$net getName]]"
  }
}
close $kept_list

set report [open $out/patch.txt w]
puts $report "Metal ECO patch [file tail $::env(ECO_PATCH)] on [file tail $::env(ECO_BASE_ODB)]"
puts $report ""
if {$revision_before ne ""} {
  puts $report "revision [expr {$revision eq "" ? $revision_before : $revision}] (base $revision_before),\
 [llength $revision_moves] bits moved"
  puts $report ""
}
puts $report [format "%-50s %-7s %6s %8s" "changed net" kind "pins +" "pins -"]
foreach entry [lsort -index 0 $report_nets] {
  puts $report [format "%-50s %-7s %6d %8d" {*}$entry]
}
puts $report ""
puts $report [format "%-50s %s" "spare used" type]
dict for {name master} $spares_used {
  puts $report [format "%-50s %s" $name $master]
}
close $report

write_db $out/patched.odb
write_def $out/patched.def
utl::report "Metal ECO: [llength $connections] pins reconnected, [llength $revision_moves] revision bits moved,\
 [llength $report_nets] nets changed, [dict size $spares_used] spares used"
