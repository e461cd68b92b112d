# VIEW READ-BACK
# Results are printed as lines that scripts/views_check.py reads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# LIBRARIES
set suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
lassign $suffix($corner) cells pads memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$memories.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib

# TIMING MODEL
# The model alone, as an integrator reads it.
if {$::env(CHECK) eq "model"} {
  read_liberty $::env(MODEL)
  foreach pin [get_lib_pins callanish_$corner/callanish_chip/*] {
    puts "model pin [get_name $pin] [get_property $pin direction]"
  }
  puts "read-back done"
  exit
}

# DESIGN
read_verilog $views/callanish.v
link_design callanish_chip
read_sdc $::env(CHECK_SDC)
read_spef $views/callanish_$corner.spef

# PARASITICS
# Port nets carry no SPEF block, and a pin that drives no load has no wire. Any other driver
# without parasitics is counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
  }
  incr missing
  puts "unannotated $name"
}
puts "parasitics missing $missing"

switch $::env(CHECK) {
  sdc {
    puts "slack setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
  }
  liberty {
    # Output arcs are read at no load, as the model's first table entry.
    set_load 0 [all_outputs]
    foreach port $::env(BUDGET_PORTS) {
      set input [expr {[get_property [get_ports $port] direction] eq "input"}]
      foreach clock [all_clocks] {
        foreach edge {rise fall} {
          if {$input} {
            set ends [list -from [get_ports $port] -${edge}_to $clock]
          } else {
            set ends [list -${edge}_from $clock -to [get_ports $port]]
          }
          foreach delay {max min} {
            set file $::env(CHECK_DIR)/${corner}_${port}_[get_name $clock]_${edge}_$delay.json
            report_checks {*}$ends -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -format json > $file
            puts "paths $port [get_name $clock] $edge $delay $file"
          }
        }
      }
    }
  }
}
# CLOCKS
# Generated clocks have their period once the timing is updated above.
foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period]"
}
puts "read-back done"
