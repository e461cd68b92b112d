#!/bin/bash
# Usage: prove_units.sh GOLDEN_RTL_DIR CANDIDATE_RTL_DIR BUILD_DIR [UNIT..]
# Each gated unit of the candidate is proved against the golden's copy by a model checker, on a miter
# of the two RTL copies under the same SRAM shells and compare rules. The RTL's own assertions on its
# inputs become assumptions. PROOF_BUDGET is each unit's wall-clock budget in seconds and PROOF_JOBS
# the units that run side by side. GATE_PARAMETERS, such as -G NAME=VALUE, go to the candidate's top.
# Where invariants/UNIT.sv relates the two copies' registers, its assertions are proved with the
# outputs and strengthen the induction. PROOF_INVARIANTS=0 leaves them out.
set -u -o pipefail
golden=$(cd "${1:?golden rtl}" && pwd)
candidate=$(cd "${2:?candidate rtl}" && pwd)
mkdir -p "${3:?build folder}" || exit 1
work=$(cd "$3" && pwd -P)
shift 3
budget=${PROOF_BUDGET:-1800}
jobs=${PROOF_JOBS:-4}
here=$(cd "$(dirname "$0")" && pwd)

# UNITS
# Name and low-active resets of each unit that release 2.2 gates. The estimator's gate opens on the
# FFT engine's snoop outputs, so it is proved in a group with the engine as its source, as the core
# joins them; a group's members follow its resets.
all_units="sram_1p_512x32:rst_n sram_2p_256x32:write_rst_n,core_rst_n fft_engine:rst_n
fft_estimator:core_rst_n:fft_engine/u_fft_engine,estimator/u_estimator mbist:rst_n resampler:rst_n
marker_detector:rst_n host_link:rst_n,link_rst_n"
units=""
# ENGINES
# Where a unit's invariants state a relation that holds only under a valid bit as an equality of
# the two values masked by that bit, signal correspondence finds and proves those relations, and
# pdr then closes the rest on the reduced model. Plain pdr gets no answer on the FFT engine.
declare -A engine_of=(
  [fft_engine]="abc scorr -F 2 -C 100000; pdr"
  [fft_estimator]="abc scorr -F 2 -C 100000; pdr"
)

# The resampler's window products are equal in both copies only under a valid bit, which neither
# engine proves on the bit level. Its invariants are proved by induction with each product an
# uninterpreted function (induct_products.sh).
declare -A induction_of=([resampler]=1)

for entry in $all_units; do
  if [ $# -eq 0 ] || [[ " $* " == *" ${entry%%:*} "* ]]; then
    units="$units $entry"
  fi
done
[ -n "$units" ] || { echo "FAIL: no unit named $*"; exit 1; }
command -v yosys > /dev/null && command -v sby > /dev/null || { echo "FAIL: yosys or sby missing"; exit 1; }

sources_of() { grep -v -E '^\s*(#|//|$)' "$1/files.f" | sed "s|^rtl/|$1/|"; }

# ONE UNIT
# Writes work/UNIT/result with PASS (proved), FAIL (a trace that differs) or OPEN (no answer).
prove() {
  local unit resets members
  IFS=: read -r unit resets members <<< "$1"
  local folder=$work/$unit
  rm -rf "$folder" && mkdir -p "$folder"
  local side rtl group free="" invariants=""
  if [ "${PROOF_INVARIANTS:-1}" = 1 ] && [ -f "$here/invariants/$unit.sv" ]; then
    invariants=$here/invariants/$unit.sv
    cp "$invariants" "$folder/invariants.sv"
    if ! yosys -q -l "$folder/invariants.log" -p "read_verilog -formal -sv $folder/invariants.sv; proc; write_json $folder/invariants.json" \
        > /dev/null 2>&1; then
      echo "$unit FAIL: the invariants were not read ($(grep -m1 "ERROR" "$folder/invariants.log"))" > "$folder/result"
      return
    fi
  fi
  : > "$folder/prep.ys"
  for side in gold gate; do
    rtl=$golden
    parameters=""
    if [ $side = gate ]; then
      rtl=$candidate
      parameters=${GATE_PARAMETERS:-}
    fi
    group=""
    if [ -n "$members" ]; then
      group=$folder/group_$side.sv
      python3 "$here/unit_group.py" "$rtl" $unit $(echo "$members" | tr ',/' ' :') --output "$group" \
        --free "$folder/free_$side.json" > "$folder/group.log" 2>&1 \
        || { echo "$unit FAIL: no group ($(tail -1 "$folder/group.log"))" > "$folder/result"; return; }
      free="--free $folder/free_gate.json"
    fi
    cat >> "$folder/prep.ys" <<SCRIPT
read_verilog -lib $here/shell_boxes.v
read_slang --top $unit $parameters $here/formal_cells.v $here/sram_1p_512x32_shell.v $here/sram_2p_256x32_shell.v $group $(sources_of "$rtl" | tr '\n' ' ')
hierarchy -top $unit
proc
flatten
chformal -assert2assume
expose -evert t:*_seen t:*_value
$([ -z "$invariants" ] || python3 "$here/invariant_probes.py" "$folder/invariants.json" $side $unit)
rename $unit $side
design -stash $side
SCRIPT
  done
  cat >> "$folder/prep.ys" <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
setundef -zero -init
write_rtlil $folder/miter.il
write_json $folder/miter.json
SCRIPT
  if ! yosys -q -l "$folder/prep.log" "$folder/prep.ys" > /dev/null 2>&1; then
    echo "$unit FAIL: the copies were not read ($(grep -m1 "ERROR" "$folder/prep.log"))" > "$folder/result"
    return
  fi
  if [ -n "$free" ] && ! cmp -s "$folder/free_gold.json" "$folder/free_gate.json"; then
    echo "$unit FAIL: the copies' groups compare other outputs" > "$folder/result"
    return
  fi
  python3 "$here/miter_top.py" "$folder/miter.json" $unit $resets "$folder/top.sv" $free \
    ${invariants:+--invariants "$folder/invariants.json"} > "$folder/top.log" 2>&1 \
    || { echo "$unit FAIL: no miter ($(tail -1 "$folder/top.log"))" > "$folder/result"; return; }
  if [ -n "$invariants" ] && [ -n "${induction_of[$unit]:-}" ]; then
    local outcome
    outcome=$("$here/induct_products.sh" "$folder" $budget 2>&1 | tail -1 | sed "s|$folder/||g")
    case $outcome in
      PASS:*) echo "$unit PASS: proved by induction (${outcome#PASS: }), with the invariants of $(basename "$invariants")" ;;
      FAIL:*proof_top.u_invariants*) echo "$unit FAIL: an invariant does not hold (${outcome#FAIL: proof_top.u_invariants: })" ;;
      FAIL:*"in the base case"*) echo "$unit FAIL: the copies differ (${outcome#FAIL: }), trace in $folder/induction" ;;
      OPEN:*) echo "$unit OPEN: ${outcome#OPEN: }" ;;
      *) echo "$unit FAIL: ${outcome#FAIL: }" ;;
    esac > "$folder/result"
    return
  fi
  cat > "$folder/proof.sby" <<CONFIG
[options]
mode prove
multiclock on

[engines]
${engine_of[$unit]:-abc pdr}

[script]
read_rtlil miter.il
read_verilog -formal top.sv
$([ -z "$invariants" ] || echo "read_verilog -formal -sv invariants.sv")
prep -top proof_top

[files]
$folder/miter.il
$folder/top.sv
$([ -z "$invariants" ] || echo "$folder/invariants.sv")
CONFIG
  local start=$(date +%s)
  (cd "$folder" && timeout $budget sby -f proof.sby) > "$folder/proof.log" 2>&1
  local status=$? seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$folder/proof.log"; then
    echo "$unit PASS: proved in $seconds s${invariants:+, with the invariants of $(basename "$invariants")}" > "$folder/result"
  elif grep -q "DONE (FAIL" "$folder/proof.log" && grep -q "failed assertion proof_top.u_invariants" "$folder/proof.log"; then
    local where=$(grep -m1 -o "failed assertion proof_top.u_invariants.* at [^ ]*" "$folder/proof.log" | sed 's/.* at //')
    echo "$unit FAIL: an invariant does not hold ($where), trace in $folder/proof/engine_0, $seconds s" > "$folder/result"
  elif grep -q "DONE (FAIL" "$folder/proof.log"; then
    echo "$unit FAIL: the copies differ, trace in $folder/proof/engine_0, $seconds s" > "$folder/result"
  else
    echo "$unit OPEN: no answer in $seconds s (exit $status)" > "$folder/result"
  fi
}

for entry in $units; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  prove "$entry" &
done
wait

proved=0
for entry in $units; do
  result=$(cat "$work/${entry%%:*}/result" 2>/dev/null || echo "${entry%%:*} FAIL: no result")
  echo "$result"
  [[ $result == *" PASS:"* ]] && proved=$((proved + 1))
done
count=$(echo $units | wc -w)
echo "$proved of $count units proved"
[ $proved -eq $count ]
