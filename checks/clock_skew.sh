#!/bin/bash
set -u -o pipefail
layout=${1:?layout DEF}
constraints=${2:?SDC}
parasitics=${3:-}
here=$(cd "$(dirname "$0")" && pwd)

die() { echo "FAIL: $*"; exit 1; }

command -v openroad > /dev/null || die "openroad not found"
[ -f "$layout" ] || die "missing layout $layout"
[ -f "$constraints" ] || die "missing constraints $constraints"
[ -z "$parasitics" ] || [ -f "$parasitics" ] || die "missing parasitics $parasitics"
[ -n "$parasitics" ] || echo "note: no SPEF given, parasitics estimated from placement"

log=$(mktemp)
trap 'rm -f "$log"' EXIT
CHECK_DEF=$layout CHECK_SDC=$constraints CHECK_SPEF=$parasitics CHECK_SKEW_LIMIT=0.6 \
  CHECK_SKEW_REPORT=${SKEW_REPORT:-} \
  timeout 600 openroad -exit -no_init "$here/clock_skew.tcl" > "$log" 2>&1
status=$?
grep -E '^(clock |[a-z_]+ +[0-9]+ |FAIL|PASS|Error|\[ERROR)' "$log"
[ $status -eq 0 ] || die "skew check exited with $status"
grep -q '^PASS' "$log" || die "no PASS line"
