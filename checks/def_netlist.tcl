# LIBRARIES
# The layout was made with the flow platform's technology, cell and pad views, and its DEF names that
# technology's generated vias, so the same views are read here. The SRAM views come from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef \
    $platform/bondpad_70x70.lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Bond pads carry no logic and have no simulation model.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    odb::dbInst_destroy $inst
  }
}

# FAULT FOR THE BAD CASE
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}

write_verilog $::env(CHECK_NETLIST)
