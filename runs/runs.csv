run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,timed_by,note
backend_cts_stock,cts,-15.27,-121.61,-0.81,,,1800567,estimate func slow+fast,stock tree; skew clk_core 1.22 adc 1.58 ns (tree builder); host_out scan path and host_out hold
backend_cts_balanced,cts,-17.00,-132.43,0.02,,,1812880,estimate func slow+fast,divider split; edge groups and host outputs balanced by hand; skew 0.22 ns worst
backend_route_func,route,-16.80,,-1.23,0,0,1815605,signoff 3 corners 4 modes,repair in func only; scan hold and removal fail; wns is the host_out scan path
backend_route_modes,route,-16.77,,0.02,0,0,,signoff 3 corners 4 modes,repair in every mode; func and bist scan-in setup -0.065 ns
backend_route_margin,route,-16.94,,-0.011,0,0,,signoff 3 corners 4 modes,setup margin 0.1 ns; one scan-in hold end at fast; one load 309 fF over 300
backend_eco_extracted,eco,-16.94,,0.02,0,0,,signoff 3 corners 4 modes,routed repair on the router's extraction; scan-in setup -0.081 ns; one load 309 fF over 300
backend_eco_margins,eco,-16.93,-134.1,0.081,0,0,1820355,signoff 3 corners 4 modes,routed repair keeps 0.3 ns setup 20% load 40% slew; only host_out scan paths fail; electrical and clocks pass
backend_kept_muxes,eco,0.152,0,0.075,0,0,1863216,signoff 3 corners 4 modes,host outputs through kept muxes; slack 84 of 84 electrical 37 of 37 clocks 50 of 50 pass
backend_hold_margin_005,eco,0.283,0,-0.005,0,0,,signoff 3 corners 4 modes,new netlist; one scan-in chain head short of hold at fast in scan modes
backend_final,eco,0.197,0,0.107,0,0,1871681,signoff 3 corners 4 modes,hold margin 0.1 ns and hand padding; slack 84 of 84 electrical 37 of 37 clocks 50 of 50 pass; hold cells 5.1% of cell area
final_signoff,signoff,0.197,0,0.107,0,,1871681,signoff 3 corners 4 modes,whole run: crossings (fixed after), routing top_layer on pad pins, record open; LVS 26 of 26; power 58.1 mW; IR 0.49%
clean_signoff_dca38ac,signoff,0.197,0,0.107,0,0,1871681,signoff 3 corners 4 modes,make signoff in a clean checkout: same layout as b167655; drc fails only on the cleared M2Fil.h pending row (gap fill); skew on sign-off's SPEF 0.298/0.168/0.107/0.052 ns
record_dca38ac,signoff,0.197,0,0.107,0,0,1871681,signoff 3 corners 4 modes,--record on the same build: SIGNOFF PASS 28 passed; runs/signoff.csv written
release_1_0_db22633,signoff,0.197,0,0.107,0,0,1871681,signoff 3 corners 4 modes,release: make signoff in a clean checkout SIGNOFF PASS 31 passed with record; own checks views-check handoff-files-check handoff-runs pass; --release SIGNOFF PASS
eco_function_1_1,eco,0.197,0,0.107,,0,1871840,signoff 3 corners 4 modes,function ECO of the BIST status registers on the 1.0 routed database: 44 cells added 21 gates swept 0 moved 126 nets rerouted (9 untouched); equiv rtl frozen slack electrical routing antenna clocks crossings pass
release_1_1_3e9d32a,signoff,0.197,0,0.110,0,0,1871840,signoff 3 corners 4 modes,release 1.1: make signoff in a clean checkout SIGNOFF PASS 32 passed with frozen lock and record; own checks views-check handoff-files-check handoff-runs pass
placed_125,place,0.150,0,,,,,estimate func slow at 8.0 ns,2.0 placement with the 125 MHz constraints; ideal clocks; worst class the bank SRAM read; scan-in ends +0.871 ns
scan_in_false_path_125,signoff,0.320,0,0.113,0,0,,signoff 3 corners 4 modes both grades,2.0 layout built with a false path on the eight scan-in ends; constrained and exceptions fail (crossing left unbounded); exception removed
record_2_0_9d99dd2,signoff,0.275,0,0.102,0,0,1877098,signoff 3 corners 4 modes both grades,--record runs: callanish SIGNOFF PASS setup +0.785 ns at 8.51; callanish_125 SIGNOFF PASS setup +0.275 ns at 8.0; hold +0.102; power 57.79 / 60.51 mW; IR 0.489 / 0.513%
release_2_0_e9cb922,signoff,0.275,0,0.102,0,0,1877098,signoff 3 corners 4 modes both grades,release 2.0: make signoff in a clean checkout SIGNOFF PASS 32 passed for callanish and callanish_125 with frozen lock and record; own checks views-check handoff-files-check handoff-runs pass; --release SIGNOFF PASS for both
sram_readers_2_1,route,0.726,0,0.11,0,0,1877238,estimate 4 modes slow+fast flow view 125 MHz,2.1 flow with spares: SRAM read registers at their pins leave no buffer on any read data net (2.0 up to 30 a macro); clk_core worst +0.726 against +0.297 in 2.0 in the same view; SRAM clock margin +0.045 after the tree
sram_clock_lead_2_1,signoff,0.636,0,0.113,0,0,1877238,signoff 3 corners 4 modes both grades,SRAM clock cells at a 0.05 ns target; every check but rebuilt and record passed; own skew check failed on clk_core 0.672 ns since one SRAM led by 0.18 ns; target lowered to 0.02 ns and a 0.45 ns lead limit
record_2_1_5dd03eb,signoff,0.548,0,0.112,0,0,1881956,signoff 3 corners 4 modes both grades,--record runs: callanish setup +1.058 ns at 8.51; callanish_125 setup +0.548 ns at 8.0; hold +0.112; power 59.09 / 61.90 mW; IR 0.492 / 0.515%; rebuilt failed on hand-off files traced after the runs started; own checks views-check handoff-files-check handoff-runs pass after the spare handling of the chain and capture checks
metal_eco_trial_layout,eco,,,,0,0,,router DRC in the scratch session,trial patch: first try refused (reply mux net lost a pin with Metal4 wire); second left a Metal1 short to VSS at a kept pin; third routed 20 nets in 11.7 s with 43427 other nets unchanged; masks changed Metal1 Metal2 Metal3 Via1 Via2 only
gating_trial_no_wrapper_gates,signoff,,,,,,,signoff power and ir at 125 MHz only,first gated RTL without the SRAM wrapper bank gates on a trial layout; power 39.79 mW at 125 MHz
record_2_2_first_layout,signoff,0.653,0,0.110,0,0,,signoff 3 corners 4 modes both grades,die one row taller (1836 um) from the gated cell area; frozen failed on outline and west pins; mutants 24 of 30; rebuilt failed on the old hand-off files; every other check passed
record_2_2_218190c,signoff,0.653,0,0.110,0,0,1899259,signoff 3 corners 4 modes both grades,--record runs on the 1.0 outline: callanish setup +1.163 ns at 8.51; callanish_125 setup +0.653 ns at 8.0; hold +0.110; power 34.21 / 35.32 mW; IR 0.288 / 0.298%; SIGNOFF OPEN 30 passed with mutants pending; own chain check first failed on gated branches as trees and passed once it counts them with their root
metal_eco_trial_release_2_2,eco,,,,0,0,,router DRC in the scratch session,trial patch on the release 2.2 layout: first try refused (record_take branch from net3187 left a Metal1 spacing fault with _23302_); net1371 routed 20 nets in 16.1 s with 45318 other nets unchanged; masks changed Metal1 Metal2 Metal3 Via1 Via2 only
record_eco_trial_2_2,signoff,0.653,0,0.110,0,0,,signoff 3 corners 4 modes at 125 MHz,--record run of the trial on the release 2.2 layout: SIGNOFF OPEN 30 passed with mutants pending (24 of 30 as the release); power 35.322 mW; 117.5 MHz timing run setup +1.163 hold +0.110
release_2_2_1_clean_b8f8bd4,signoff,0.653,0,0.110,0,0,,signoff 3 corners 4 modes both grades,clean clone make signoff in 4016 s: SIGNOFF OPEN at both grades with 31 passed and mutants open (24 of 30); setup +1.163 / +0.653 ns; hold +0.110; power 34.209 / 35.324 mW; routed DEF MD5 9fe71c66 as the development build and the 2.2 clean run; own checks read-backs hand-off runs passed
release_2_2_2_clean_e70518a,signoff,0.653,0,0.110,0,0,,signoff 3 corners 4 modes both grades,clean clone make signoff in 5338 s: SIGNOFF OPEN at both grades with 31 passed and mutants open (24 of 30); setup +1.163 / +0.653 ns; hold +0.110; power 34.209 / 35.324 mW; routed DEF MD5 9fe71c66 as 2.2 and 2.2.1; own checks read-backs and hand-off runs passed with the twelve chip-level reset runs
release_2_2_2_clean_2b6d777,signoff,0.653,0,0.110,0,0,,signoff 3 corners 4 modes both grades,clean clone make signoff in 5160 s with the TAP bench's loop records: SIGNOFF OPEN at both grades with 31 passed and mutants open (24 of 30); setup +1.163 / +0.653 ns; hold +0.110; power 34.209 / 35.324 mW; routed DEF MD5 9fe71c66; own checks read-backs and hand-off runs passed (tb_tap_resets 3890 / 3958 on the final netlist)
release_2_3_first_251099c,signoff,0.515,0,0.0985,0,0,852746,signoff 3 corners 4 modes both grades,clean build of 251099c (2.3 RTL): SIGNOFF FAIL at both grades on parasitics (spare_2_low split by path order) and clocks (link divider 1.2538 ns from the scan-mode mean against 1.2); setup +1.025 / +0.515 ns; hold +0.0985 under the 0.10 budget; power 35.061 / 36.212 mW
release_2_3_second_7048c59,signoff,0.515,0,0.0985,0,0,852895,signoff 3 corners 4 modes both grades,routed repair onward with the divider clock buffers and the vias-first sign-off database: SIGNOFF OPEN at both grades with 30 passed and mutants open (23 of 30); hold +0.0985 under the 0.10 budget (SRAM A_BIST_DIN at the fast corner); own checks read-backs hand-off runs passed
release_2_3_26d431a,signoff,0.514,0,0.111,0,0,855531,signoff 3 corners 4 modes both grades,make signoff of the build of 26d431a (synthesis to routing at 251099c) with the hand-off runs of a163566 in 5773 s: SIGNOFF OPEN at both grades with 30 passed and mutants open (23 of 30); setup +1.024 / +0.514 ns; hold +0.111; power 35.076 / 36.228 mW; IR 0.307 / 0.320%; own checks read-backs and 32 hand-off runs passed; strict antenna 0 markers
release_2_4_2ca595a,signoff,0.514,0,0.111,0,0,855531,signoff 3 corners 4 modes both grades,clean clone make signoff of 2ca595a in 6437 s: SIGNOFF OPEN at both grades with 30 passed and mutants open (23 of 30); setup +1.024 / +0.514 ns; hold +0.111; power 35.076 / 36.228 mW; IR 0.307 / 0.320%; check-ring-drc 0 Cnt.b and 0 wide-line markers but 22 Pad.d1R counted (status 2); other own checks read-backs and 32 hand-off runs passed; strict antenna 0 markers in 2811 s
