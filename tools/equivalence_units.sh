#!/bin/bash
# Usage: equivalence_units.sh GOLDEN_RTL_DIR CANDIDATE_RTL_DIR BUILD_DIR [UNIT..]
# Each gated unit of the candidate, synthesized, is proved against the golden's copy of the unit under
# the same SRAM shells and proof wrapper, from the reset. SYNTH_TOOL, REFERENCE_RUN, EQUIVALENCE_RUN
# and THREADS come from tools.mk; EQUIVALENCE_BUDGET is each unit's wall-clock budget in seconds.
set -u -o pipefail
golden=$(cd "${1:?golden rtl}" && pwd)
candidate=$(cd "${2:?candidate rtl}" && pwd)
mkdir -p "${3:?build folder}" || exit 1
work=$(cd "$3" && pwd -P)
shift 3
: "${SYNTH_TOOL:?not set}" "${REFERENCE_RUN:?not set}" "${EQUIVALENCE_RUN:?not set}"
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-900}
tools=$(cd "$(dirname "$0")" && pwd)
shells=$(cd "$tools/../checks/equivalence" && pwd)

die() { echo "FAIL: $*"; exit 1; }

# UNITS
# Name, clocks and resets of each unit that release 2.2 gates. The estimator's gate opens on the FFT
# engine's snoop outputs, so it is also proved in a group with the engine as its source.
units="sram_1p_512x32:clock:rst_n
sram_2p_256x32:write_clock,core_clock:write_rst_n,core_rst_n
fft_engine:clk:rst_n
estimator:clk:rst_n
fft_estimator:clk_core:core_rst_n:fft_engine/u_fft_engine,estimator/u_estimator
mbist:clk:rst_n
resampler:clk:rst_n
marker_detector:clk:rst_n
host_link:clk,link_clk:rst_n,link_rst_n"

if [ $# -gt 0 ]; then
  units=$(for entry in $units; do [[ " $* " == *" ${entry%%:*} "* ]] && echo "$entry"; done)
  [ -n "$units" ] || die "no unit named $*"
fi

# SHELLS
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in/lib" "$work/out"
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cp "$cell_lib" "$work/in/lib/" || die "kit Liberty file missing"
cp "$shells/shell_boxes.v" "$work/in/shell_boxes.v"
box_flags=""
for box in $(grep -o -E '^module \w+' "$shells/shell_boxes.v" | cut -d' ' -f2); do
  box_flags="$box_flags --blackbox $box"
done
macro_flags=""
: > "$work/in/shells.v"
for top in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  source=$(grep -l -E "^module $top \(" "$shells"/*_shell.v) || die "no shell source for $top"
  $SYNTH_TOOL --top $top --lib "$cell_lib" $box_flags --same-polarity --period 10000 --threads "$threads" \
    -o "$work/in/shell_$top.v" "$shells/shell_boxes.v" "$source" > "$work/out/shell_$top.log" 2>&1 \
    || die "shell $top not synthesized"
  cat "$work/in/shell_$top.v" >> "$work/in/shells.v"
  macro_flags="$macro_flags --blackbox $top"
done
macro_sources="$shells/sram_1p_512x32_shell.v $shells/sram_2p_256x32_shell.v"

# PROOFS
sources_of() { grep -v -E '^\s*(#|//|$)' "$1/files.f" | sed "s|^rtl/|$1/|"; }
failed=0
for entry in $units; do
  IFS=: read -r unit clocks resets members <<< "$entry"
  folder=$work/$unit
  mkdir -p "$folder/in" "$folder/out"
  cp "$work/in/shells.v" "$work/in/shell_boxes.v" "$folder/in/"
  mkdir -p "$folder/in/lib" && cp "$cell_lib" "$folder/in/lib/"
  golden_source=$golden/$unit.sv
  candidate_source=$candidate/$unit.sv
  free=""
  if [ -n "$members" ]; then
    for side in golden candidate; do
      rtl=$golden
      [ $side = candidate ] && rtl=$candidate
      python3 "$shells/unit_group.py" "$rtl" $unit $(echo "$members" | tr ',/' ' :') --output "$folder/in/${side}_group.sv" \
        --free "$folder/in/${side}_free.json" || die "$unit: no $side group"
    done
    cmp -s "$folder/in/golden_free.json" "$folder/in/candidate_free.json" || die "$unit: the groups compare other outputs"
    golden_source=$folder/in/golden_group.sv
    candidate_source=$folder/in/candidate_group.sv
    free="--free $folder/in/candidate_free.json"
  fi
  python3 "$shells/unit_proof.py" $unit "$candidate_source" "$golden_source" "$folder/in/golden_proof.sv" $free \
    || die "$unit: no golden wrapper"
  python3 "$shells/unit_proof.py" $unit "$candidate_source" "$candidate_source" "$folder/in/candidate_proof.sv" $free \
    || die "$unit: no candidate wrapper"
  group_sources=""
  [ -n "$members" ] && group_sources=$golden_source
  $REFERENCE_RUN --top ${unit}_proof --lib "$cell_lib" $box_flags -o "$folder/in/golden.v" \
    "$folder/in/shell_boxes.v" "$folder/in/shells.v" "$folder/in/golden_proof.sv" $group_sources $(sources_of "$golden") \
    > "$folder/out/reference.log" 2>&1 || { echo "FAIL $unit: golden not written"; failed=$((failed + 1)); continue; }
  $SYNTH_TOOL --top ${unit}_proof --lib "$cell_lib" $box_flags $macro_flags --same-polarity --period 8000 \
    --threads "$threads" -o "$folder/in/candidate.v" "$folder/in/shell_boxes.v" $macro_sources \
    "$folder/in/candidate_proof.sv" ${members:+$candidate_source} $(sources_of "$candidate") > "$folder/out/synthesis.log" 2>&1 \
    || { echo "FAIL $unit: candidate not synthesized"; failed=$((failed + 1)); continue; }
  reset_map=$(echo "$resets" | sed 's/,/: 0, /g; s/$/: 0/')
  cat > "$folder/in/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/shells.v', 'in/golden.v.boxes']
verilog_design1_top: '${unit}_proof'
verilog_design2_top: '${unit}_proof'
liberty_files: ['in/lib/$(basename "$cell_lib")']
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo "$clocks" | sed "s/\([a-z_]*\)/'\1'/g; s/,/, /g")]
control_rule: off
constants: {scan_en: 0}
reset: {$reset_map}
reset_cycles: 2
threads: $threads
budget_wall_s: $budget
report_json: 'out/job.json'
log_file: 'out/job.log'
JOB
  start=$(date +%s)
  (cd "$folder" && timeout $((budget + 300)) $EQUIVALENCE_RUN --config in/job.yaml) > "$folder/out/job.txt" 2>&1
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$folder/out/job.txt" | tail -1 | cut -c1-200)
  if [ $status -eq 0 ]; then
    echo "PASS $unit ($(( $(date +%s) - start )) s): $verdict"
  else
    echo "FAIL $unit ($(( $(date +%s) - start )) s): exit $status, ${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
done
echo "$failed of $(echo "$units" | wc -l) units not proved"
[ $failed -eq 0 ]
