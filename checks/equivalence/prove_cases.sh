#!/bin/bash
# Usage: prove_cases.sh CASES_DIR GOLDEN_RTL_DIR BUILD_DIR
# Each patch of CASES_DIR goes onto its own copy of rtl/, and the unit that units.tsv names for it is
# proved against the golden's copy. A case passes when the model checker finds a trace on which the
# two differ, or on which one of the unit's invariants fails. Each unit named must first be proved for
# the copy without a patch. PROOF_CASE_BUDGET bounds each patched copy's proof.
set -u -o pipefail
cases=$(cd "${1:?cases folder}" && pwd)
golden=$(cd "${2:?golden rtl}" && pwd)
mkdir -p "${3:?build folder}" || exit 1
work=$(cd "$3" && pwd -P)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
table=$cases/units.tsv
[ -f "$table" ] || { echo "FAIL: missing $table"; exit 1; }

failed=0
units=$(grep -v '^#' "$table" | cut -f2 | sort -u | tr '\n' ' ')
PROOF_JOBS=${PROOF_JOBS:-4} "$here/prove_units.sh" "$golden" "$root/rtl" "$work/unpatched" $units \
  > "$work/unpatched.log" 2>&1
for unit in $units; do
  result=$(cat "$work/unpatched/$unit/result" 2>/dev/null || echo "$unit FAIL: no result")
  echo "unpatched $result"
  [[ $result == *" PASS:"* ]] || failed=$((failed + 1))
done

for patch in "$cases"/*.patch; do
  name=$(basename "$patch" .patch)
  entry=$(awk -F'\t' -v name="$name" '$1 == name' "$table")
  [ -n "$entry" ] || { echo "$name FAIL: no unit in units.tsv"; failed=$((failed + 1)); continue; }
  unit=$(echo "$entry" | cut -f2)
  parameters=$(echo "$entry" | cut -s -f3)
  folder=$work/$name
  rm -rf "$folder" && mkdir -p "$folder/copy"
  cp -r "$root/rtl" "$folder/copy/rtl"
  if ! (cd "$folder/copy" && patch -p1 --no-backup-if-mismatch < "$patch") > "$folder/patch.log" 2>&1; then
    echo "$name FAIL: patch does not apply"; failed=$((failed + 1)); continue
  fi
  GATE_PARAMETERS=$parameters PROOF_BUDGET=${PROOF_CASE_BUDGET:-${PROOF_BUDGET:-1800}} PROOF_JOBS=1 "$here/prove_units.sh" "$golden" "$folder/copy/rtl" "$folder/proof" $unit \
    > "$folder/proof.log" 2>&1
  result=$(cat "$folder/proof/$unit/result" 2>/dev/null || echo "$unit FAIL: no result")
  if [[ $result == *" FAIL: the copies differ"* ]]; then
    echo "$name PASS: $unit differs from 2.1 (${result#*: })"
  elif [[ $result == *" FAIL: an invariant does not hold"* ]]; then
    echo "$name PASS: $unit breaks an invariant of its proof (${result#*: })"
  else
    echo "$name FAIL: $result"
    failed=$((failed + 1))
  fi
done
echo "$failed cases failed"
[ $failed -eq 0 ]
