#!/bin/bash
# Usage: eqcheck.sh PLACED_ODB|NETLIST FILE_LIST BUILD_DIR
# PNR_RUN, REFERENCE_RUN, EQUIVALENCE_RUN, THREADS and optionally FARROW_TAPS come from tools.mk.
set -u -o pipefail
placed=${1:?placed database or netlist}
file_list=${2:?file list}
: "${PNR_RUN:?not set}" "${REFERENCE_RUN:?not set}" "${EQUIVALENCE_RUN:?not set}"
threads=${THREADS:-4}
tools=$(cd "$(dirname "$0")" && pwd)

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

# REFERENCES
sources=$(grep -v -E '^\s*(#|//|$)' "$file_list")
lib_flags="--lib $cell_lib"
for lib in $sram_libs; do
  lib_flags="$lib_flags --lib $lib"
done
parameters=""
[ -z "${FARROW_TAPS:-}" ] || parameters="-G FARROW_TAPS=$FARROW_TAPS"
for reference in reference reference_functional; do
  removed=""
  [ $reference = reference ] || removed="--remove-port host_out_data"
  $REFERENCE_RUN --top callanish_chip $lib_flags $parameters $removed --threads "$threads" \
    --findings "$inputs/$reference.findings" -o "$inputs/$reference.v" "$inputs/pads.v" $sources \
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
header = re.match(r"(module\s+callanish_chip\s*\()([^)]*)(\);)", text)
if not header:
    sys.exit("no module callanish_chip header")
ports = [port.strip() for port in header.group(2).split(",") if port.strip() != "host_out_data"]
if len(ports) + 1 != len(header.group(2).split(",")):
    sys.exit("no host_out_data port")
body, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*host_out_data\s*;)", r"\1wire\2", text[header.end():], count=1, flags=re.M)
if count != 1:
    sys.exit("no host_out_data declaration")
open(sys.argv[3], "w").write(header.group(1) + ",\n    ".join(ports) + header.group(3) + body)
COPY
else
  PLACED_ODB=$placed NETLIST=$inputs/placed.v FUNCTIONAL_NETLIST=$inputs/placed_functional.v \
    $PNR_RUN "$tools/eqcheck_netlist.tcl" > "$work/out/netlist.log" 2>&1 \
    || { tail -5 "$work/out/netlist.log"; die "netlist not written from $placed"; }
fi

# JOBS
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
failed=0
for job in functional tap_reset; do
  sed "s/^threads:.*/threads: $threads/" "$tools/eqcheck_$job.yaml" > "$inputs/$job.yaml"
  (cd "$work" && timeout 1200 $EQUIVALENCE_RUN --config "in/$job.yaml") > "$work/out/$job.txt" 2>&1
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
