# Synthesis of callanish_chip at the slow corner.
# Words: output folder, file list, constraints, and optionally FARROW_TAPS.
lassign $argv out_dir file_list sdc_file farrow_taps

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units; macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Pads are placed by the RTL only, so that no pad serves as a buffer. The other cells are barred as
# in the platform, and the gate without a test pin is never used.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK GATING
# Banks of at least eight bits that share a load enable may get a gate with a test pin. SEQ-011 in
# the log tells how many were inferred; see README.rst for why this design gets none.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off can pair it.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
if {$farrow_taps ne ""} {
  read_rtl -top callanish_chip -parameter FARROW_TAPS=$farrow_taps {*}$sources
} else {
  read_rtl -top callanish_chip {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/callanish.v
