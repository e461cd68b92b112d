# PLACED TIMING
# Slow corner, function mode, ideal clocks with the SDC's uncertainty and derates, wires estimated
# from the placement.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
