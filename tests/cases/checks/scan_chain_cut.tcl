# One chain cut: the scan input of a flop in the estimator is left open.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [string match "*u_estimator/*" [string map {\\ {}} [$inst getName]]]} {
    lappend names [$inst getName]
  }
}
if {$names eq {}} {
  error "no scan flop in the estimator"
}
set victim [$block findInst [lindex [lsort $names] 0]]
[$victim findITerm SCD] disconnect
puts "fault: SCD of [$victim getName] left open"
