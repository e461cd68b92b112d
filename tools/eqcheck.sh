#!/bin/bash
# Usage: eqcheck.sh PLACED_ODB|NETLIST FILE_LIST BUILD_DIR
# PNR_RUN, SYNTH_TOOL, REFERENCE_RUN, EQUIVALENCE_RUN, THREADS and optionally FARROW_TAPS come from
# tools.mk. SRAM_SHELLS=1 puts every SRAM macro of both designs behind its equivalence shell.
# HOST_BYTES=0 runs the functional job as before release 2.2.1, without the link's bytes, and serves
# only to show what that job missed. EQUIVALENCE_BUDGET is each job's wall-clock budget in seconds.
set -u -o pipefail
placed=${1:?placed database or netlist}
file_list=${2:?file list}
: "${PNR_RUN:?not set}" "${SYNTH_TOOL:?not set}" "${REFERENCE_RUN:?not set}" "${EQUIVALENCE_RUN:?not set}"
threads=${THREADS:-4}
sram_shells=${SRAM_SHELLS:-0}
host_bytes=${HOST_BYTES:-1}
budget=${EQUIVALENCE_BUDGET:-900}
tools=$(cd "$(dirname "$0")" && pwd)
shells=$(cd "$tools/../checks/equivalence" && pwd)

die() { echo "FAIL: $*"; exit 1; }

[ -f "$placed" ] || die "missing $placed"
[ -f "$file_list" ] || die "missing $file_list"
mkdir -p "${3:?build folder}" || die "cannot make $3"
work=$(cd "$3" && pwd -P)
inputs=$work/in
rm -rf "$inputs" "$work/out"
mkdir -p "$inputs/lib" "$work/out"

# LIBRARIES
# eqcheck takes pad cells for boxes, and a constant on the scan_en port would then stop at its pad.
# Both designs therefore read the pads as the wires that their Liberty functions describe.
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
cp $cell_lib $sram_libs "$inputs/lib/" || die "kit Liberty files missing"
cat > "$inputs/pads.v" <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS

# SHELLS
# Both designs read the same synthesized shells. Each is proved against its source first.
shell_tops="scan_out_shell"
[ "$sram_shells" = 1 ] && shell_tops="$shell_tops RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
box_flags=""
for box in $(grep -o -E '^module \w+' "$shells/shell_boxes.v" | cut -d' ' -f2); do
  box_flags="$box_flags --blackbox $box"
done
cp "$shells/shell_boxes.v" "$inputs/shell_boxes.v"
: > "$inputs/shells.v"
for top in $shell_tops; do
  source=$(grep -l -E "^module $top \(" "$shells"/*_shell.v) || die "no shell source for $top"
  cp "$source" "$inputs/shell_source_$top.v"
  $SYNTH_TOOL --top $top --lib $cell_lib $box_flags --same-polarity --period 10000 --threads "$threads" \
    -o "$inputs/shell_$top.v" "$inputs/shell_boxes.v" "$inputs/shell_source_$top.v" > "$work/out/shell_$top.log" 2>&1 \
    || { tail -5 "$work/out/shell_$top.log"; die "shell $top not synthesized"; }
  cat "$inputs/shell_$top.v" >> "$inputs/shells.v"
  $REFERENCE_RUN --top $top --lib $cell_lib $box_flags -o "$inputs/shell_reference_$top.v" \
    "$inputs/shell_boxes.v" "$inputs/shell_source_$top.v" > "$work/out/shell_reference_$top.log" 2>&1 \
    || { tail -5 "$work/out/shell_reference_$top.log"; die "shell $top reference not written"; }
  cat > "$inputs/shell_$top.yaml" <<JOB
input_paths:
  - ['in/shell_reference_$top.v', 'in/shell_reference_$top.v.boxes']
  - ['in/shell_$top.v', 'in/shell_reference_$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/lib/$(basename $cell_lib)']
mode: replace
golden_x: free
coarse_cells: true
clock: ['A_CLK', 'A_BIST_CLK', 'B_CLK', 'B_BIST_CLK']
control_rule: off
threads: $threads
budget_wall_s: 300
report_json: 'out/shell_$top.json'
log_file: 'out/shell_$top.txt'
JOB
  [ $top = scan_out_shell ] && sed -i "s/^clock:.*/clock: []/" "$inputs/shell_$top.yaml"
  [ $top = RM_IHPSG13_1P_512x32_c2_bm_bist ] && sed -i "s/, 'B_CLK', 'B_BIST_CLK'//" "$inputs/shell_$top.yaml"
  (cd "$work" && timeout 600 $EQUIVALENCE_RUN --config "in/shell_$top.yaml") > "$work/out/shell_$top.run" 2>&1 \
    || { grep -o 'Verdict: .*' "$work/out/shell_$top.run" | tail -1; die "shell $top not proved against its source"; }
  echo "shell $top: $(grep -o 'Verdict: [A-Z-]*' "$work/out/shell_$top.run" | tail -1)"
done

# REFERENCES
# The functional reference reads the scan-out multiplexers as shells, which the netlist's functional
# copy does too.
sources=$(grep -v -E '^\s*(#|//|$)' "$file_list")
lib_flags="--lib $cell_lib"
if [ "$sram_shells" != 1 ]; then
  for lib in $sram_libs; do
    lib_flags="$lib_flags --lib $lib"
  done
fi
mkdir -p "$inputs/rtl"
functional_sources=""
multiplexers=0
for source in $sources; do
  found=$(grep -c -E '^\s*\(\* keep \*\) sg13g2_mux2_1 u_scan_out_mux_[0-7] ' "$source")
  if [ "$found" -gt 0 ]; then
    copy="$inputs/rtl/$(basename "$source")"
    sed -E 's/^(\s*\(\* keep \*\) )sg13g2_mux2_1( u_scan_out_mux_[0-7] )/\1scan_out_shell\2/' "$source" > "$copy"
    functional_sources="$functional_sources $copy"
    multiplexers=$((multiplexers + found))
  else
    functional_sources="$functional_sources $source"
  fi
done
[ $multiplexers -eq 8 ] || die "found $multiplexers scan-out multiplexers in the sources, not 8"
[ "$host_bytes" = 1 ] || functional_sources=$sources
parameters=""
[ -z "${FARROW_TAPS:-}" ] || parameters="-G FARROW_TAPS=$FARROW_TAPS"
for reference in reference reference_functional; do
  removed=""
  reference_sources=$sources
  if [ $reference = reference_functional ]; then
    removed="--remove-port host_out_data"
    reference_sources=$functional_sources
  fi
  $REFERENCE_RUN --top callanish_chip $lib_flags $box_flags $parameters $removed --threads "$threads" \
    --findings "$inputs/$reference.findings" -o "$inputs/$reference.v" "$inputs/pads.v" "$inputs/shell_boxes.v" \
    "$inputs/shells.v" $reference_sources \
    > "$work/out/$reference.log" 2>&1 || { tail -5 "$work/out/$reference.log"; die "$reference not written"; }
done

# NETLISTS
# A database is written out by laypnr. A netlist, such as the hand-off view, loses its supply pads,
# which have no Liberty function, and its functional copy also the host_out_data port, whose bits
# stay as wires.
if [[ $placed == *.v ]]; then
  python3 - "$placed" "$inputs/placed.v" "$inputs/placed_functional.v" <<'COPY' > "$work/out/netlist.log" 2>&1 \
    || { tail -5 "$work/out/netlist.log"; die "netlist not copied from $placed"; }
import re, sys
text, supplies = re.subn(r"^\s*sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)\s+\S+\s*\([^;]*\);\n", "", open(sys.argv[1]).read(),
                         flags=re.M)
if supplies == 0:
    sys.exit("no supply pads")
open(sys.argv[2], "w").write(text)
header = re.search(r"^(module\s+callanish_chip\s*\()([^)]*)(\);)", text, flags=re.M)
if not header:
    sys.exit("no module callanish_chip header")
ports = [port.strip() for port in header.group(2).split(",") if port.strip() != "host_out_data"]
if len(ports) + 1 != len(header.group(2).split(",")):
    sys.exit("no host_out_data port")
body, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*host_out_data\s*;)", r"\1wire\2", text[header.end():], count=1, flags=re.M)
if count != 1:
    sys.exit("no host_out_data declaration")
open(sys.argv[3], "w").write(text[:header.start()] + header.group(1) + ",\n    ".join(ports) + header.group(3) + body)
COPY
else
  PLACED_ODB=$placed NETLIST=$inputs/placed.v FUNCTIONAL_NETLIST=$inputs/placed_functional.v \
    $PNR_RUN "$tools/eqcheck_netlist.tcl" > "$work/out/netlist.log" 2>&1 \
    || { tail -5 "$work/out/netlist.log"; die "netlist not written from $placed"; }
fi

# The checker refuses a / in the name of an instance that holds logic, so a shell's instance is named
# as the reference flattens it.
if [ "$host_bytes" = 1 ]; then
  count=$(grep -c -E '^\s*sg13g2_mux2_1 \\u_core/u_scan_out_mux_[0-7] ' "$inputs/placed_functional.v")
  [ "$count" -eq 8 ] || die "found $count scan-out multiplexers in the netlist, not 8"
  sed -i -E 's/^(\s*)sg13g2_mux2_1 \\u_core\/(u_scan_out_mux_[0-7] )/\1scan_out_shell \\u_core.\2/' \
    "$inputs/placed_functional.v"
fi
if [ "$sram_shells" = 1 ]; then
  for netlist in "$inputs/placed.v" "$inputs/placed_functional.v"; do
    count=$(grep -c -E '^\s*RM_IHPSG13_\w+ \\u_core/\w+/u_sram ' "$netlist")
    [ "$count" -eq 13 ] || die "found $count SRAM macros in $netlist, not 13"
    sed -i -E 's/^(\s*RM_IHPSG13_\w+ )\\u_core\/(\w+)\/u_sram /\1\\u_core.\2.u_sram /' "$netlist"
  done
fi

# JOBS
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
echo "budget: $budget s of wall clock for each job"
failed=0
for job in functional tap_reset; do
  sed -e "s/^threads:.*/threads: $threads/" -e "s/^budget_wall_s:.*/budget_wall_s: $budget/" \
    "$tools/eqcheck_$job.yaml" > "$inputs/$job.yaml"
  # The shells' registers have no reset, as the macro has none, so these jobs start from the reset.
  if [ "$sram_shells" = 1 ]; then
    sed -i -E "s/, 'in\/lib\/RM_IHPSG13_[^']*'//g" "$inputs/$job.yaml"
    grep -q RM_IHPSG13 "$inputs/$job.yaml" && die "SRAM Liberty left in $job.yaml"
    if [ $job = functional ]; then
      printf 'reset: {rst_n: 0, jtag_trst_n: 0}\nreset_cycles: 2\n' >> "$inputs/$job.yaml"
    else
      printf 'reset: {rst_n: 0}\nreset_cycles: 2\n' >> "$inputs/$job.yaml"
    fi
  fi
  (cd "$work" && timeout $((budget + 300)) $EQUIVALENCE_RUN --config "in/$job.yaml") > "$work/out/$job.txt" 2>&1
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$work/out/$job.txt" | tail -1 | cut -c1-240)
  if [ $status -eq 0 ]; then
    echo "PASS $job: ${verdict:-exit 0}"
  else
    echo "FAIL $job: exit $status, ${verdict:-no verdict}; see $work/out/$job.txt"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
