# One chain forked: the first scan flop of the estimator, by name, takes its scan input from the
# flop before chain 0's first lockup latch, which then feeds two scan inputs.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [string match "*u_estimator/*" [string map {\\ {}} [$inst getName]]]} {
    lappend names [$inst getName]
  }
}
set latch [$block findInst scan_lockup_0_0]
if {$names eq {} || $latch eq "NULL"} {
  error "no scan flop in the estimator or no lockup latch in chain 0"
}
set victim [$block findInst [lindex [lsort $names] 0]]
set net [[$latch findITerm D] getNet]
[$victim findITerm SCD] disconnect
[$victim findITerm SCD] connect $net
puts "fault: SCD of [string map {\\ {}} [$victim getName]] joined to [string map {\\ {}} [$net getName]]"
