# SIGN-OFF DATABASE
# Sign-off reads an OpenROAD database, which the router's own cannot serve, so the final DEF is read
# here with every LEF of the layout, pads and bond pads included, and written out again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(FINAL_DEF)
write_db $::env(SIGNOFF_ODB)
