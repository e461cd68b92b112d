source $::env(PROJECT_DIR)/flow/scan_common.tcl

# SCAN FLOP SWAP
# The scan flop has more pins than the flop it replaces, so each is made anew under the old name
# and takes over the old connections. SCE goes to scan_en now; SCD is joined when chains are stitched.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 910 "scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![::scan_candidate $inst]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_swapped
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr swapped
}
utl::report "Scan: $swapped flip-flops swapped to sg13g2_sdfrbp_1"
