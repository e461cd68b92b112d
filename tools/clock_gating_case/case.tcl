# Words: SELECT_ON_CLK (0 or 1) and the constraints file.
lassign $argv select_on_clk sdc_file
set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top clock_gating_case -parameter SELECT_ON_CLK=$select_on_clk $here/case.sv
read_sdc $here/$sdc_file
synthesize
