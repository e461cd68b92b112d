# SUPPLY CHECK
# The flow stops here on any cell or macro with a supply pin on no net, and on a supply net whose
# grid leaves a piece unconnected.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open < 20} {
        utl::warn FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 941 "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
utl::report "Supplies: every supply pin connected, VDD and VSS grids whole"
