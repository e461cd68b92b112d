# One chain cut: the scan input of the first scan flop of the estimator, by name, is left open.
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
puts "fault: SCD of [string map {\\ {}} [$victim getName]] left open"
