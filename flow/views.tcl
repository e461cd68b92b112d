# HAND-OFF VIEWS
# One view per session, named by VIEW: lef, netlist, sdc (MODE), spef (CORNER) or liberty (CORNER).
# A Liberty model is written with one corner loaded, since with several the fast model takes the
# slow corner's clock-to-output figures.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set view $::env(VIEW)
set out $::env(VIEWS_DIR)

# LIBRARIES
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set libraries(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $::env(FINAL_ODB)

# VIEWS
set ::clock_tree_built 1
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/callanish.lef
  }
  netlist {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* bondpad_70x70} $out/callanish.v
  }
  sdc {
    source $::env(PROJECT_DIR)/constraints/$::env(MODE).sdc
    write_sdc -map_hpins $out/callanish_$::env(MODE).sdc
  }
  spef {
    source $::env(PROJECT_DIR)/flow/eco_wires.tcl
    extract_wires $out/callanish_$corner.spef
  }
  liberty {
    # The model is timed from the function constraints without the input drivers, which would
    # otherwise be counted into every arc of the model.
    read_sdc $::env(VIEW_SDC)
    source $::env(PROJECT_DIR)/flow/eco_wires.tcl
    extract_wires $out/liberty_$corner.spef
    write_timing_model -library_name callanish_$corner -cell_name callanish_chip $out/callanish_$corner.lib
  }
  default {
    utl::error FLW 980 "unknown view $view"
  }
}
