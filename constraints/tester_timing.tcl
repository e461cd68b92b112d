# TESTER TIMING
# The tester's scan and TAP cycles, in ns from the start of each cycle. The scan modes take their
# clock waveforms and port delays from this table, and the STIL protocol is written from it.
array set tester {
  scan_period 40.0
  scan_force  0.0
  scan_strobe 10.0
  scan_rise   20.0
  scan_fall   30.0
  tap_period  50.0
  tap_force   0.0
  tap_strobe  15.0
  tck_rise    20.0
  tck_fall    45.0
}
