read_db $::env(PLACED_ODB)

# Bond pads, pad fillers, corners and supply pads carry no logic and have no Liberty function.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {COVER PAD_SPACER PAD_POWER CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)

# FUNCTIONAL COPY
# host_out_data carries the chain outputs in test mode, so the copy leaves that port out.
foreach bterm [$block getBTerms] {
  if {[string match {host_out_data*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FUNCTIONAL_NETLIST)
