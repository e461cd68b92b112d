# STAGE TIMING REPORT
# Worst and total slack over every scene, then the worst paths of each scene and each check. The
# main mode's scenes carry the corners' names, the others the mode's name in front.
set timing_report_file $::env(REPORTS_DIR)/timing_$::clock_report_stage.txt
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow}}]
set scenes $corners
foreach mode [lrange $::env(TIMING_MODES) 1 end] {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

report_wns > $timing_report_file
report_tns >> $timing_report_file
report_worst_slack -min >> $timing_report_file
report_tns -min >> $timing_report_file
report_design_area >> $timing_report_file
foreach scene $scenes {
  foreach check {max min} {
    set heading [open $timing_report_file a]
    puts $heading "\n$scene $check"
    close $heading
    report_checks -scenes $scene -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
      -format end >> $timing_report_file
    report_checks -scenes $scene -path_delay $check -group_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $timing_report_file
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report_file

utl::report "Timing at $::clock_report_stage: [sta::with_output_to_variable wns {report_wns}; string trim $wns],\
 [sta::with_output_to_variable tns {report_tns}; string trim $tns],\
 hold [sta::with_output_to_variable hold {report_worst_slack -min}; string trim $hold]; see $timing_report_file"
