# FAN-IN CONES OF THE CHANGED REGISTERS
# A session on the new netlist alone. Each changed register's D pin is traced back through
# combinational cells to the first register, pad, macro or port output, and the cells and leaves
# found are written to ECO_CONES for the patch on the routed database. Tie cells are copied with
# the cone, since their names in the netlist are not those of the layout.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# REGISTER LIST
set registers {}
set list_file [open $::env(ECO_REGISTERS)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend registers $line
  }
}
close $list_file
if {![llength $registers]} {
  utl::error FLW 701 "Function ECO: $::env(ECO_REGISTERS) lists no register"
}

# CONE WALK
# A net is a leaf where its driver is a register, pad or macro output, or a port; otherwise its
# driver joins the cone and the walk goes on from the driver's inputs.
proc leaf_driver {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [$master isPad]}]
}

set cone_cells [dict create]
set leaves [dict create]
set register_nets [dict create]
set pending {}
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    utl::error FLW 702 "Function ECO: register $name is not in the new netlist"
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    utl::error FLW 703 "Function ECO: register $name has no connected D pin in the new netlist"
  }
  dict set register_nets $name [plain [[$data getNet] getName]]
  lappend pending [$data getNet]
}

set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net_name [plain [$net getName]]
  if {[dict exists $visited $net_name]} continue
  dict set visited $net_name 1

  set drivers {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend drivers [list port [plain [$term getName]]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [list pin $term]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 704 "Function ECO: net $net_name in a cone has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind driver
  if {$kind eq "port"} {
    dict set leaves $net_name [list port $driver]
    continue
  }

  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[leaf_driver $inst]} {
    dict set leaves $net_name [list pin [plain [$inst getName]] $pin]
    continue
  }
  set connections {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} continue
    lappend connections [[$term getMTerm] getName] [plain [[$term getNet] getName]]
    if {[$term isInputSignal]} {
      lappend pending [$term getNet]
    }
  }
  dict set cone_cells [plain [$inst getName]] [list [[$inst getMaster] getName] $connections]
}

# CONE FILE
# One line a register, cell and leaf, sorted by name, so that the patch is the same on every run.
set out [open $::env(ECO_CONES) w]
foreach name [lsort [dict keys $register_nets]] {
  puts $out [list register $name [dict get $register_nets $name]]
}
foreach name [lsort [dict keys $cone_cells]] {
  lassign [dict get $cone_cells $name] master connections
  puts $out [list cell $name $master $connections]
}
foreach net_name [lsort [dict keys $leaves]] {
  puts $out [list leaf $net_name {*}[dict get $leaves $net_name]]
}
close $out
utl::report "Function ECO: [dict size $register_nets] registers, [dict size $cone_cells] cone cells,\
 [dict size $leaves] leaf nets, written to $::env(ECO_CONES)"
