#!/bin/bash
set -u -o pipefail
run=${1:?run: shift, capture or bist}
netlist=${2:?netlist}
description=${3:?chain description}
build=${4:?build folder}
shift 4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulator=${SIMULATOR:-$root/tools/gate_sim.sh}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref

die() { echo "FAIL: $*"; exit 1; }

# INPUTS
models=(
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "${models[@]}"; do
  [ -f "$file" ] || die "missing kit model $file"
done
[ -f "$netlist" ] || die "missing netlist $netlist"
[ -f "$description" ] || die "missing chain description $description"
command -v python3 > /dev/null || die "python3 not found"
mkdir -p "$build" || die "cannot make $build"
rm -f "$build/run.log" "$build/chains.args" "$build/tester.args"
build=$(cd "$build" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
echo "netlist $netlist, sha256 $(sha256sum "$netlist" | cut -c1-16)" > "$build/inputs.txt"
echo "chain description $description, sha256 $(sha256sum "$description" | cut -c1-16)" >> "$build/inputs.txt"
period=$(printf '%s\n' "$@" | sed -n 's/^+period_ns=//p' | tail -1)
echo "core period ${period:-not given} ns" >> "$build/inputs.txt"

# CHAINS AND TESTER CYCLES
# The scan runs apply the scan and TAP cycles of the STIL protocol, as its reader gives them.
if [ "$run" = shift ] || [ "$run" = capture ]; then
  python3 "$here/chain_description.py" "$description" --plusargs "$build/chains.args" > "$build/chains.log" 2>&1 \
    || { cat "$build/chains.log"; die "chain description not read"; }
  cat "$build/chains.log"
  protocol=${SCAN_PROTOCOL:-$root/doc/handoff/callanish.stil}
  reader=${STIL_READER_PYTHON:-$root/build/handoff/stil-reader/bin/python}
  [ -f "$protocol" ] || die "missing STIL protocol $protocol"
  [ -x "$reader" ] || die "no STIL reader at $reader"
  echo "STIL protocol $protocol, sha256 $(sha256sum "$protocol" | cut -c1-16)" >> "$build/inputs.txt"
  "$reader" "$here/stil_timing.py" "$protocol" --plusargs "$build/tester.args" > "$build/tester.log" 2>&1 \
    || { cat "$build/tester.log"; die "tester cycles not read from $protocol"; }
  cat "$build/tester.log"
fi

# FILE LIST
printf '%s\n' "${models[@]}" > "$build/files.f"
echo "+incdir+$here" >> "$build/files.f"
case $run in
  shift)
    top=scan_shift_tb
    echo "$netlist" >> "$build/files.f"
    echo "$root/tb/callanish_tb_pkg.sv" >> "$build/files.f"
    echo "$root/tb/host_model.sv" >> "$build/files.f"
    echo "$here/scan_shift_tb.sv" >> "$build/files.f"
    ;;
  capture)
    top=scan_capture_tb
    python3 "$here/capture_hooks.py" "$description" "$netlist" --hooks "$build/capture_hooks.svh" \
      --table "$build/cells.tsv" || die "capture hooks not written"
    # Both designs are modules named callanish_chip, so the run takes a copy of the netlist with its
    # top renamed.
    sed 's/^module callanish_chip (/module callanish_chip_netlist (/' "$netlist" > "$build/netlist.v"
    [ "$(grep -c '^module callanish_chip_netlist (' "$build/netlist.v")" = 1 ] || die "netlist top not found in $netlist"
    echo "$build/netlist.v" >> "$build/files.f"
    grep -v '^\s*\(#\|//\|$\)' "$root/rtl/files.f" | sed "s#^#$root/#" >> "$build/files.f"
    echo "+incdir+$build" >> "$build/files.f"
    echo "$here/scan_capture_tb.sv" >> "$build/files.f"
    ;;
  bist)
    top=bist_tb
    echo "$netlist" >> "$build/files.f"
    echo "$root/tb/callanish_tb_pkg.sv" >> "$build/files.f"
    echo "$root/tb/host_model.sv" >> "$build/files.f"
    echo "$here/bist_tb.sv" >> "$build/files.f"
    ;;
  bench:*)
    # A chip-level bench of tests/resets/NAME or tests/streams/NAME, on the netlist. Its file list names
    # the bench files beside the netlist, one a line, from the repository root.
    name=${run#bench:}
    top=tb_$name
    list=$root/tests/resets/$name/netlist_files.f
    [ -f "$list" ] || list=$root/tests/streams/$name/netlist_files.f
    [ -f "$list" ] || die "missing bench file list $list"
    echo "+define+NETLIST" >> "$build/files.f"
    echo "+incdir+$root/tests/resets/common" >> "$build/files.f"
    echo "$netlist" >> "$build/files.f"
    grep -v '^\s*\(#\|//\|$\)' "$list" | sed "s#^#$root/#" >> "$build/files.f"
    ;;
  *)
    die "no run $run"
    ;;
esac

# SIMULATION
plusargs=()
[ -f "$build/chains.args" ] && plusargs=($(cat "$build/chains.args"))
[ -f "$build/tester.args" ] && plusargs+=($(cat "$build/tester.args"))
"$simulator" "$top" "$build/files.f" "$build/run.log" "${plusargs[@]}" "$@"
status=$?
grep -E '^(chain|BIST|STATUS|stuck|capture|scan|shift|core|reset|loaded|captured|unloaded|after|SCAN|simulator|tb_)|FAIL' "$build/run.log"
[ $status -eq 0 ] || die "$run run exited with $status, log $build/run.log"
case $run in
  bench:*) grep -qE "^$top: [1-9][0-9]* passed, 0 failed$" "$build/run.log" || die "no pass line in $build/run.log" ;;
  *) grep -qE '^(SCAN SHIFT|SCAN CAPTURE|BIST) PASS' "$build/run.log" || die "no pass line in $build/run.log" ;;
esac
