#!/bin/bash
# Usage: run_bad_cases.sh BUILD_DIR
# Each wrong connection list under tests/cases/eco_trial must fail the gate-level check with a
# difference (exit 1) or no answer (exit 2) from a proof that ran. TRIAL_MAKE is the make command that
# knows the trial's targets.
set -u
trial_make=${TRIAL_MAKE:-make --no-print-directory}
out=${1:?build folder}
mkdir -p "$out"
failed=0
for case in tests/cases/eco_trial/*.txt; do
  name=$(basename "$case" .txt)
  if $trial_make eco-trial-netlist TRIAL_CHANGES="$case" TRIAL_CHANGE_DIR="$out/$name" \
      > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the gate-level check passed a wrong change"
    failed=$((failed + 1))
  elif grep -q '^FAIL \(functional\|tap_reset\): exit [12],' "$out/$name.log"; then
    echo "PASS $name: $(grep -m1 '^FAIL ' "$out/$name.log" | cut -c1-160)"
  else
    echo "FAIL $name: stopped before the proof, see $out/$name.log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
