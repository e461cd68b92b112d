# TIMING MODES
# Every mode's constraints are read into a mode of their own, each with a scene at both corners, so
# that repair sees the scan and BIST modes beside function. The first mode takes over the session's
# own scenes (slow and fast). Each file is read with the tree built, so that port budgets follow it.
set ::clock_tree_built 1
set modes $::env(TIMING_MODES)
set main_mode [lindex $modes 0]
read_sdc -mode $main_mode $::env(PROJECT_DIR)/constraints/$main_mode.sdc
foreach mode [lrange $modes 1 end] {
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode $main_mode
utl::report "Timing modes: [join $modes {, }], [llength [get_scenes]] scenes"
