# EXTRACTED WIRES
# Wires are extracted with the kit's rules and the cut resistances of its rule deck. The nets of
# the chip's ports have no routed wire, only the pad cells' large pin shapes, which the extractor
# counts as 1.5 pF of wire on each pad. Their blocks are dropped from the SPEF before it is read,
# so those nets carry the pads' pin capacitance from Liberty alone.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef.raw

  set source [open $spef.raw]
  set target [open $spef w]
  set block {}
  set port_net 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      set port_net 0
    } elseif {[llength $block]} {
      lappend block $line
      if {[string match {\*P *} $line]} {
        set port_net 1
      }
      if {$line eq "*END"} {
        if {!$port_net} {
          puts $target [join $block \n]
        }
        set block {}
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $spef.raw
  read_spef $spef
}
