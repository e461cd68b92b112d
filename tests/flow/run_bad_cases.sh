#!/bin/bash
# Usage: run_bad_cases.sh RESULTS_DIR BUILD_DIR
# RESULTS_DIR is the results folder of a good floorplan. OPENROAD_EXE, YOSYS_EXE and THREADS come
# from the Makefile. Each case changes one input, reruns only the stages that read it, and passes
# when the flow stops with the expected message.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
good=$(cd "${1:?results folder of a good floorplan}" && pwd) || exit 1
mkdir -p "${2:?build folder}" || exit 1
build=$(cd "$2" && pwd)
cases=$root/tests/cases/flow
: "${OPENROAD_EXE:?not set}" "${YOSYS_EXE:?not set}" "${FLOW_HOME:?not set}"
cd "$root" || exit 1

passed=0
failed=0

# Usage: run_case NAME "INPUTS" "STEPS" SETTING PATTERN...
# INPUTS are copied from the good floorplan. Every PATTERN must match a line of the log or the
# reports of the case.
run_case() {
  local name=$1 inputs=$2 steps=$3 setting=$4
  shift 4
  local work=$build/$name
  local results=$work/results/ihp-sg13g2/callanish/base
  rm -rf "$work"
  mkdir -p "$results" "$work/reports"
  for input in $inputs; do
    if ! cp "$good/$input" "$results/"; then
      echo "FAIL $name: $good/$input is missing"
      failed=$((failed + 1))
      return
    fi
  done

  timeout 600 make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" PROJECT_DIR="$root" NUM_CORES="${THREADS:-4}" OPENROAD_EXE="$OPENROAD_EXE" \
    YOSYS_EXE="$YOSYS_EXE" "$setting" $steps > "$work/run.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the flow went on (log $work/run.log)"
    failed=$((failed + 1))
    return
  fi
  for pattern in "$@"; do
    # grep reads the files itself: behind a pipe, its early exit under -q could fail cat and the pipe.
    if ! grep -Eqh -- "$pattern" "$work/run.log" $(find "$work/reports" -type f); then
      echo "FAIL $name: exit $status, but no line matches '$pattern' (log $work/run.log)"
      failed=$((failed + 1))
      return
    fi
  done
  echo "PASS $name: $(grep -E -m 1 -- "$1" "$work/run.log")"
  passed=$((passed + 1))
}

# CONSTRAINTS
# The synthesized netlist and a bad SDC, through the floorplan and its constraint check.
SDC_STEPS="do-yosys do-1_synth do-2_1_floorplan"
run_case unconstrained_endpoint "" "$SDC_STEPS" SDC_FILE=$cases/unconstrained_endpoint.sdc \
  'ERROR FLW-0950' '^ *jtag_tdo$'
run_case missing_pin "" "$SDC_STEPS" SDC_FILE=$cases/missing_pin.sdc \
  'ERROR.*no_such_register'
run_case missing_kept_pin "" "$SDC_STEPS" SDC_FILE=$cases/missing_kept_pin.sdc \
  'rror.*expected one pin \*/u_no_such_buffer/X, found 0'

# MACROS
MACRO_INPUTS="2_1_floorplan.sdc 2_1_floorplan.odb"
run_case macro_overlap "$MACRO_INPUTS" do-2_2_floorplan_macro MACRO_PLACEMENT_TCL=$cases/macro_overlap.tcl \
  'ERROR FLW-0934' 'FLW-0933.*u_input1.*u_window.* closer than two halos'
run_case macro_off_grid "$MACRO_INPUTS" do-2_2_floorplan_macro MACRO_PLACEMENT_TCL=$cases/macro_off_grid.tcl \
  'ERROR FLW-0934' 'FLW-0931.*u_twiddle.* off the manufacturing grid'
run_case macro_outside_core "$MACRO_INPUTS" do-2_2_floorplan_macro MACRO_PLACEMENT_TCL=$cases/macro_outside_core.tcl \
  'ERROR FLW-0934' 'FLW-0932.*u_capture.* outside the core'

# SUPPLIES
run_case supply_open "2_1_floorplan.sdc 2_3_floorplan_tapcell.odb" do-2_4_floorplan_pdn PDN_TCL=$cases/supply_open.tcl \
  'ERROR FLW-0941\] 13 supply pins are unconnected' 'FLW-0940.*u_bank_a0.*VDDARRAY! is on no supply net'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
