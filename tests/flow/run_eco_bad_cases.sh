#!/bin/bash
# Usage: run_eco_bad_cases.sh START_ODB BUILD_DIR
# START_ODB is the routed start of the function ECO, BUILD_DIR a folder below the project's root.
# OPENROAD_EXE comes from the Makefile. Each case runs the stage with one bad input, in a flow
# folder of its own, and passes when the stage stops with the expected message.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$(realpath "${1:?start database}") || exit 1
build=${2:?build folder below the project root}
cases=$root/tests/cases/eco
: "${OPENROAD_EXE:?not set}"
cd "$root" || exit 1
mkdir -p "$build" || exit 1

passed=0
failed=0

# Usage: run_case NAME "SETTINGS" PATTERN
run_case() {
  local name=$1 settings=$2 pattern=$3
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  timeout 600 make --no-print-directory eco_function FLOW_DIR="$work" ECO_START_ODB="$start" $settings \
    > "$work/run.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the stage went on (log $work/run.log)"
    failed=$((failed + 1))
  elif ! grep -Eq -- "$pattern" "$work/run.log"; then
    echo "FAIL $name: exit $status, but no line matches '$pattern' (log $work/run.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -E -m 1 -- "$pattern" "$work/run.log")"
    passed=$((passed + 1))
  fi
}

# REGISTERS
run_case register_not_in_netlist "ECO_REGISTERS=$cases/registers_missing.txt" \
  'ERROR FLW-0702.*no_such_register'

mkdir -p "$build/start"
if GOOD_ODB=$start BAD_ODB=$root/$build/start/no_result_valid.odb \
  "$OPENROAD_EXE" -exit -no_init "$cases/remove_register.tcl" > "$build/start/remove_register.log" 2>&1; then
  run_case register_not_in_layout "ECO_START_ODB=$root/$build/start/no_result_valid.odb" \
    'ERROR FLW-0713.*result_valid'
else
  echo "FAIL register_not_in_layout: no start database without the register (log $build/start/remove_register.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
