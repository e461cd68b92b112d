#!/bin/bash
set -u -o pipefail
build=${1:?build folder}
source=${2:?rtl or netlist}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

die() { echo "FAIL: $*"; exit 1; }

mkdir -p "$build" || die "cannot make $build"
models=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
case $source in
  rtl)
    [ -f "$root/rtl/files.f" ] || die "missing rtl/files.f"
    design=($(grep -v '^\s*\(#\|//\|$\)' "$root/rtl/files.f" | sed "s|^|$root/|"))
    shift 2
    ;;
  netlist)
    design=(${3:?netlist file})
    shift 3
    ;;
  *)
    die "unknown source $source"
    ;;
esac
for file in "${models[@]}" "${design[@]}"; do
  [ -f "$file" ] || die "missing $file"
done
printf '%s\n' "${models[@]}" "${design[@]}" "$here/reset_known_tb.sv" > "$build/files.f"

# FOUR-STATE RUN
# The remaining words are the bench's plusargs, the core period among them.
"$root/tools/four_state_sim.sh" reset_known_tb "$build/files.f" "$build/run.log" "$@"
status=$?
grep -E 'core period|samples|FAIL|RESET|ERROR|Time:' "$build/run.log" | head -12
[ $status -eq 0 ] || die "four-state run of the $source exited with $status (log $build/run.log)"
grep -q '^RESET PASS' "$build/run.log" || die "no RESET PASS line in $build/run.log"
