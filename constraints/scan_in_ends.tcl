# SCAN-IN ENDS
# The adc_data pads also feed the heads of the eight scan chains. With scan_en held low in function
# and BIST, by case analysis here and as the equivalence proof assumes, a head never takes its scan
# input, so these eight paths carry no data in these modes and are cut. They are timed in
# scan_shift at the tester cycle. The heads are found as the scan inputs that the pads reach through
# pads, buffers and hold delay cells, past the bond pads, which have no timing view. Before the chains are stitched there are none, and once the
# tree is built there must be eight.
proc scan_heads_behind {ports} {
  set heads {}
  set front {}
  foreach port $ports {
    lappend front [get_nets [get_name $port]]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {$master in {"" NULL}} {
          continue
        }
        if {[get_property $pin lib_pin_name] eq "SCD"} {
          lappend heads $pin
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]
                  || [string match sg13g2_IOPad* [get_name $master]]} {
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {$out_net ne ""} {
              lappend next $out_net
            }
          }
        }
      }
    }
    set front $next
  }
  return $heads
}

set scan_heads [scan_heads_behind [chip_ports adc_data*]]
set chains_stitched [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {[llength $scan_heads] != 8 && ([llength $scan_heads] > 0 || $chains_stitched)} {
  error "constraints: expected 8 scan chain heads behind adc_data, found [llength $scan_heads]"
}
if {[llength $scan_heads] > 0} {
  set_false_path -from [chip_ports adc_data*] -to $scan_heads
}
