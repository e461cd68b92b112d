# SPEED GRADE
# The signoff configurations read a grade file ahead of each mode's SDC. The flow, the views and the
# scripts have no such list, so they name the grade in SPEED_GRADE, which counts only where no grade
# file was read.
if {![info exists ::speed_grade]} {
  if {![info exists ::env(SPEED_GRADE)]} {
    error "constraints: no speed grade; read constraints/grade_*.tcl first or set SPEED_GRADE"
  }
  source $constraints_dir/grade_$::env(SPEED_GRADE).tcl
}
set core_period $::core_period

# DERIVED PERIODS
# The link clock divides clk_core by 4, and the host is given all but 12 ns of its period to take
# the data.
set link_period [expr {4 * $core_period}]
set host_output_delay [expr {$link_period - 12.0}]
