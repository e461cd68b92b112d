# HAND-OFF VIEWS
# One view per session, named by VIEW: lef, netlist, sdc (MODE, SPEED_GRADE and VIEW_FILE), spef (CORNER),
# def or liberty (CORNER).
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

# DATABASE
# The timing models are written by the router's program, which reads the sign-off database as the
# DEF that openroad writes from it (VIEW def).
if {$view eq "liberty"} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $file
  }
  read_def $::env(FINAL_DEF)
} else {
  read_db $::env(FINAL_ODB)
}

# WIRE CORNERS
# The extraction rules are nominal. The slow corner takes their capacitance times 1.12 and the fast
# corner times 0.88, as sign-off times them, by the capacitance unit of each SPEF.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1
set capacitance_scale(fast) 0.88

# VIEWS
set ::clock_tree_built 1
switch $view {
  def {
    write_def $out/signoff_db.def
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $out/callanish.lef
  }
  netlist {
    # Bond pads, pad fillers and corners, and core fill carry no function. Pads and antenna diodes
    # stay, since the SPEF loads the diodes' pins.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {COVER PAD_SPACER CORE_SPACER ENDCAP}} {
        odb::dbInst_destroy $inst
      }
    }
    write_verilog $out/callanish.v
  }
  sdc {
    source $::env(PROJECT_DIR)/constraints/$::env(MODE).sdc
    puts "speed grade $::speed_grade, clk_core period $::core_period ns"
    write_sdc -map_hpins $::env(VIEW_FILE)
  }
  spef {
    source $::env(PROJECT_DIR)/flow/eco_wires.tcl
    extract_wires $out/callanish_$corner.spef.nominal
    set source [open $out/callanish_$corner.spef.nominal]
    set target [open $out/callanish_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $capacitance_scale($corner) PF"
      }
      puts $target $line
    }
    close $source
    close $target
    file delete $out/callanish_$corner.spef.nominal
  }
  liberty {
    # The model is timed from the function constraints without the input drivers, which would
    # otherwise be counted into every arc of the model. openroad's own model leaves out the arcs of
    # the host link, whose clock is generated on an output port.
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name callanish_$corner -cell_name callanish_chip $out/callanish_$corner.lib
  }
  default {
    utl::error FLW 980 "unknown view $view"
  }
}
