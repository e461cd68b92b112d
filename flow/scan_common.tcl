# SCAN CANDIDATES
# Every flip-flop with a reset pin becomes sg13g2_sdfrbp_1, except those of SCAN_EXCLUDE (the TAP).
proc ::scan_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
    return 0
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 0
    }
  }
  return 1
}
