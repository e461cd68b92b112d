# PATH CLASSES
# Worst setup slack of each path class at the slow corner, one line each, for the placed table of
# the speed grades. CLASS_DB is a database of the router's program (placed, wires estimated) or a
# sign-off database with its SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CLASS_DB)

if {[info exists ::env(CLASS_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/$::env(CLASS_MODE).sdc
  read_spef $::env(CLASS_SPEF)
} else {
  read_sdc $::env(PROJECT_DIR)/constraints/$::env(CLASS_MODE).sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc worst {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "class %-28s none" $name]
    return
  }
  set slack 1e9
  set end ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$value < $slack} {
      set slack $value
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "class %-28s %8.3f  %s" $name $slack $end]
}

# CLASSES
set core [get_clocks clk_core]
set adc [get_clocks adc_clk]
set tck [get_clocks jtag_tck]
set links [get_clocks {link_clk host_clk}]
set adc_pins [get_ports adc_data*]
set scan_ins [get_pins -hierarchical */SCD]
set core_registers [all_registers -clock clk_core]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]

puts "mode $::env(CLASS_MODE) period [get_property $core period]"
if {[string match scan_* $::env(CLASS_MODE)]} {
  worst scan_all
  worst scan_in_ends -from $adc_pins -to $scan_ins
  worst gate_enables -to $gate_enables
  exit
}
worst core_all -from $core -to $core
worst gate_enables -to $gate_enables
worst core_butterfly -from $core -to [get_cells u_core/u_fft_engine/u_butterfly/*]
worst core_window_product -from $core -to [get_cells u_core/u_resampler/u_window/*]
worst core_bank_read -from [get_cells u_core/u_bank_*/u_sram] -to $core
worst core_capture_port_b -from [get_cells u_core/u_capture/u_sram] -to $core
worst core_half_cycle -rise_from $core -fall_to $core
worst core_half_cycle -fall_from $core -rise_to $core
worst core_to_link -from $core -to $links
worst link_to_core -from $links -to $core
worst link_internal -from $links -to $links
worst host_inputs -from [get_ports host_in*]
worst host_outputs -to [get_ports host_out*]
worst crossing_adc_to_core -from [all_registers -clock adc_clk] -to $core
worst crossing_core_to_adc -from $core_registers -to $adc
worst crossing_adc_link -from $adc -to $links
worst crossing_link_adc -from $links -to $adc
worst crossing_tck_core -from $tck -to $core
worst crossing_core_tck -from $core -to $tck
worst bounded_inputs -from [get_ports {sweep_sync rst_n}]
worst scan_in_ends -from $adc_pins -to $scan_ins
worst adc_inputs -from $adc_pins -to [all_registers -clock adc_clk]
worst adc_internal -from $adc -to $adc
worst tap_internal -from $tck -to $tck
