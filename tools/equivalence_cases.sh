#!/bin/bash
# Usage: equivalence_cases.sh CASES_DIR GOLDEN_FILE_LIST BUILD_DIR
# Each patch of CASES_DIR goes onto its own copy of rtl/, which is synthesized and proved against the
# golden RTL through the SRAM shells. A case passes when the functional job ends NOT-EQUIVALENT (exit 1);
# the copy without a patch must end EQUIVALENT in both jobs. SYNTH_RUN and the variables of
# eqcheck.sh come from tools.mk; CASE_JOBS cases run side by side.
set -u -o pipefail
cases=$(cd "${1:?cases folder}" && pwd)
golden=$(readlink -f "${2:?golden file list}")
mkdir -p "${3:?build folder}" || exit 1
work=$(cd "$3" && pwd -P)
: "${SYNTH_RUN:?not set}"
tools=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tools/.." && pwd)

[ -f "$golden" ] || { echo "FAIL: missing $golden"; exit 1; }
patches=$(ls "$cases"/*.patch 2>/dev/null)
[ -n "$patches" ] || { echo "FAIL: no patch in $cases"; exit 1; }

# ONE CASE
# Writes work/NAME/result: the name, the verdict of each job, and PASS or FAIL for the case.
run_case() {
  local name=$1 patch=$2 folder=$work/$1
  rm -rf "$folder" && mkdir -p "$folder/copy"
  cp -r "$root/rtl" "$folder/copy/rtl"
  if [ -n "$patch" ]; then
    (cd "$folder/copy" && patch -p1 --no-backup-if-mismatch < "$patch") > "$folder/patch.log" 2>&1 \
      || { echo "$name FAIL: patch does not apply" > "$folder/result"; return; }
  fi
  sed "s|^rtl/|$folder/copy/rtl/|" "$root/rtl/files.f" > "$folder/copy/files.f"
  mkdir -p "$folder/synth"
  (cd "$root" && eval "$SYNTH_RUN" "$folder/synth" "$folder/copy/files.f" constraints/func.sdc) \
    > "$folder/synth.log" 2>&1 || { echo "$name FAIL: synthesis failed" > "$folder/result"; return; }
  local start=$(date +%s)
  SRAM_SHELLS=1 "$tools/eqcheck.sh" "$folder/synth/callanish.v" "$golden" "$folder/eq" > "$folder/eq.log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  local functional=$(grep -E '^(PASS|FAIL) functional:' "$folder/eq.log" | cut -c1-160)
  local reset=$(grep -E '^(PASS|FAIL) tap_reset:' "$folder/eq.log" | cut -c1-160)
  if [ -z "$functional" ] || [ -z "$reset" ]; then
    echo "$name FAIL: the proof did not run ($(tail -1 "$folder/eq.log"))" > "$folder/result"
  elif [ -z "$patch" ]; then
    if [[ $functional == "PASS functional:"* ]] && [[ $reset == "PASS tap_reset:"* ]]; then
      echo "$name PASS: EQUIVALENT in both jobs, $seconds s" > "$folder/result"
    else
      echo "$name FAIL: not proved, $seconds s: $functional | $reset" > "$folder/result"
    fi
  elif [[ $functional == "FAIL functional: exit 1,"* ]]; then
    echo "$name PASS: NOT-EQUIVALENT in the functional job, $seconds s; tap_reset: ${reset%%;*}" > "$folder/result"
  else
    echo "$name FAIL: the functional job did not end NOT-EQUIVALENT, $seconds s: $functional" > "$folder/result"
  fi
}

# ALL CASES
jobs=${CASE_JOBS:-3}
run_case unpatched "" &
for patch in $patches; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$(basename "$patch" .patch)" "$patch" &
done
wait

failed=0
for name in unpatched $(for patch in $patches; do basename "$patch" .patch; done); do
  result=$(cat "$work/$name/result" 2>/dev/null || echo "$name FAIL: no result")
  echo "$result"
  [[ $result == "$name PASS"* ]] || failed=$((failed + 1))
done
echo "$failed of $(( $(echo $patches | wc -w) + 1 )) cases failed"
[ $failed -eq 0 ]
