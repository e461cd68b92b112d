# METAL-ONLY ECO: RESULT
# The patched DEF with the new wiring spliced in becomes the variant's database. dont_touch comes
# back from the patch step's list, and the variant's DEF is compared with the base DEF net by net.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set out $::env(ECO_METAL_DIR)
read_def $out/spliced.def
set block [ord::get_db_block]

set kept_list [open $out/dont_touch.txt]
foreach line [split [read $kept_list] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 1
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $kept_list

# ANTENNAS
# Each changed net is checked whole, branches with the wire that they joined.
set antenna_faults 0
set changes [open $out/changes.tsv]
foreach line [split [read $changes] \n] {
  lassign [split $line \t] kind name
  if {$kind ne "net"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {[$net getWire] ne "NULL"} {
    incr antenna_faults [check_antennas -net [$net getName]]
  }
}
close $changes
if {$antenna_faults} {
  utl::error FLW 751 "Metal ECO: $antenna_faults antenna faults on the changed nets; connect the cluster's\
 sg13g2_antennanp to the net in the patch"
}

write_db $::env(ECO_METAL_ODB)
write_def $::env(ECO_METAL_DEF)

# COMPARISON
# Every net that the patch leaves alone must keep its wiring exactly, and the changed nets may
# differ on Metal1 to Metal3 and their vias alone.
if {[catch {exec python3 $::env(PROJECT_DIR)/flow/eco/metal_def.py compare $::env(ECO_BASE_DEF) $::env(ECO_METAL_DEF) \
  $out/changes.tsv $::env(ECO_METAL_NETS)} result]} {
  file delete $::env(ECO_METAL_ODB)
  utl::error FLW 750 "Metal ECO: the wiring check failed\n$result"
}
puts $result
