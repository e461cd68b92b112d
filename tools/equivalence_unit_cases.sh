#!/bin/bash
# Usage: equivalence_unit_cases.sh CASES_DIR GOLDEN_RTL_DIR BUILD_DIR
# Each patch of CASES_DIR goes onto its own copy of rtl/, and the unit that units.tsv names for it is
# proved against the golden's copy by equivalence_units.sh. A case passes when that proof ends
# NOT-EQUIVALENT. A case that sets a parameter of the unit is left to the other proofs, since the
# proof wrapper sets none.
set -u -o pipefail
cases=$(cd "${1:?cases folder}" && pwd)
golden=$(cd "${2:?golden rtl}" && pwd)
mkdir -p "${3:?build folder}" || exit 1
work=$(cd "$3" && pwd -P)
tools=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tools/.." && pwd)
table=$cases/units.tsv
[ -f "$table" ] || { echo "FAIL: missing $table"; exit 1; }

failed=0
for patch in "$cases"/*.patch; do
  name=$(basename "$patch" .patch)
  entry=$(awk -F'\t' -v name="$name" '$1 == name' "$table")
  [ -n "$entry" ] || { echo "$name FAIL: no unit in units.tsv"; failed=$((failed + 1)); continue; }
  unit=$(echo "$entry" | cut -f2)
  if [ -n "$(echo "$entry" | cut -s -f3)" ]; then
    echo "$name SKIPPED: sets a parameter of $unit"
    continue
  fi
  folder=$work/$name
  rm -rf "$folder" && mkdir -p "$folder/copy"
  cp -r "$root/rtl" "$folder/copy/rtl"
  if ! (cd "$folder/copy" && patch -p1 --no-backup-if-mismatch < "$patch") > "$folder/patch.log" 2>&1; then
    echo "$name FAIL: patch does not apply"; failed=$((failed + 1)); continue
  fi
  "$tools/equivalence_units.sh" "$golden" "$folder/copy/rtl" "$folder/proof" $unit > "$folder/proof.log" 2>&1
  result=$(grep -E "^(PASS|FAIL) $unit " "$folder/proof.log" | cut -c1-200)
  if [[ $result == "FAIL $unit "*"exit 1, Verdict: NOT-EQUIVALENT"* ]]; then
    echo "$name PASS: $result"
  else
    echo "$name FAIL: ${result:-no verdict ($(tail -1 "$folder/proof.log"))}"
    failed=$((failed + 1))
  fi
done
echo "$failed cases failed"
[ $failed -eq 0 ]
