#!/bin/bash
set -u -o pipefail
layout=${1:?layout DEF}
build=${2:?build folder}
fault=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

die() { echo "FAIL: $*"; exit 1; }

for tool in openroad verilator python3 yosys tclsh; do
  command -v $tool > /dev/null || die "$tool not found"
done
[ -f "$layout" ] || die "missing layout $layout"
[ -z "$fault" ] || [ -f "$fault" ] || die "missing fault script $fault"
mkdir -p "$build" || die "cannot make $build"

# TESTER CYCLES
# The bench applies the scan and TAP cycles of the tester timing table, as the scan constraints do.
table=$here/../constraints/tester_timing.tcl
[ -f "$table" ] || die "missing tester timing table $table"
tester=$(TESTER_TABLE=$table tclsh <<'EOF_TCL'
set keys {scan_period scan_force scan_strobe scan_rise scan_fall tap_period tap_force tap_strobe tck_rise tck_fall}
if {[catch {
  source $env(TESTER_TABLE)
  puts [lmap key $keys {string cat +${key}_ps= [expr {round($tester($key) * 1000)}]}]
} message]} {
  puts stderr $message
  exit 1
}
EOF_TCL
) || die "tester timing table not read from $table"
echo "tester cycles: $tester"

# NETLIST FROM THE LAYOUT
CHECK_DEF=$layout CHECK_NETLIST=$build/chip.v CHECK_FAULT=$fault \
  timeout 300 openroad -exit -no_init "$here/def_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -5 "$build/netlist.log"; die "netlist not written from $layout"; }

# CHAIN TRACE
python3 "$here/scan_lengths.py" "$build/chip.v" --plusargs "$build/plusargs" || exit 1

# SIMULATION
# Cell models come from the kit's Liberty, since the kit's Verilog flops take their clock through
# timing-check outputs that Verilator leaves undriven. The clock gate, which the Liberty reader
# leaves out, has its own model.
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
  write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 || die "cell models not written from the Liberty"
models=(
  $build/cells.v $here/clock_gate_cell.v $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for model in "${models[@]}"; do
  [ -f "$model" ] || die "missing kit model $model"
done
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --build-jobs ${THREADS:-3} --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
  "${models[@]}" "$build/chip.v" "$here/scan_shift_tb.sv" > "$build/verilator.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/verilator.log"; die "bench did not build"; }

timeout 300 "$build/obj/scan_shift_tb" $(cat "$build/plusargs") $tester +verilator+rand+reset+2 > "$build/run.log" 2>&1
status=$?
grep -E '^chain|SCAN|FAIL' "$build/run.log"
[ $status -eq 0 ] || die "scan shift simulation exited with $status"
grep -q '^SCAN PASS' "$build/run.log" || die "no SCAN PASS line"
