# Scan enable lost at one flop of the FFT engine, which then loads its functional input during shift.
# The chain's wiring is intact, so only the simulation can see it.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [string match "*u_fft_engine/*" [string map {\\ {}} [$inst getName]]]} {
    lappend names [$inst getName]
  }
}
if {$names eq {}} {
  error "no scan flop in the FFT engine"
}
set victim [$block findInst [lindex [lsort $names] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L_LO] connect $low
set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $low
puts "fault: SCE of [$victim getName] tied low"
