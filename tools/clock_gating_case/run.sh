#!/bin/bash
# Synthesizes the case three ways and prints the clock-gating note of each run: as the chip has it
# (select from the TAP's clock, case analysis on the select), with the select on the register clock
# but the case analysis kept, and with the select on the register clock and no case analysis.
set -e
here=$(dirname "$(readlink -f "$0")")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
for variant in "0 case.sdc" "1 case.sdc" "1 plain.sdc"; do
  set -- $variant
  echo "select on $([ $1 = 1 ] && echo clk || echo tck), $2:"
  gatesyn "$here/case.tcl" $1 $2 2>&1 | grep "SEQ-011"
done
