#!/bin/bash
# Usage: run_bad_cases.sh
# ECO_BASE_DIR is the routed base, ECO_METAL_VARIANT the variant that a good patch built from it.
# Each patch case runs the stage in a variant of its own and passes when it stops with the expected
# message. The wiring and mask checks must fail on a copy of the good variant's DEF with one held
# net moved, and of its GDS with an Activ, a Metal4 and a far Metal2 shape added.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
base=${ECO_BASE_DIR:?base folder}
good=build/flow/results/ihp-sg13g2/callanish/${ECO_METAL_VARIANT:?good variant}
cases=tests/cases/eco_metal
work=build/eco-metal-cases
rm -rf "$work"
mkdir -p "$work" || exit 1

passed=0
failed=0

# Usage: expect NAME STATUS LOG PATTERN
expect() {
  local name=$1 status=$2 log=$3 pattern=$4
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: went on (log $log)"
    failed=$((failed + 1))
  elif ! grep -Eq -- "$pattern" "$log"; then
    echo "FAIL $name: exit $status, but no line matches '$pattern' (log $log)"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -E -m 1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  fi
}

# PATCHES
run_patch() {
  local name=$1 pattern=$2
  timeout 600 make --no-print-directory eco_metal ECO_BASE_DIR="$base" ECO_METAL_VARIANT="bad_$name" \
    ECO_METAL_PATCH="$cases/$name.patch" > "$work/$name.log" 2>&1
  expect "$name" $? "$work/$name.log" "$pattern"
  rm -rf "build/flow/results/ihp-sg13g2/callanish/bad_$name"
}

run_patch not_a_spare 'u_test_mode_buf/A is not a spare cell'
run_patch new_cell 'spare_0_nand3/Y needs a new cell'
if grep -q 'spare_0_nand2 ' "$base/5_4_eco.def"; then
  run_patch pin_twice 'spare_0_nand2/A is named twice'
else
  echo "FAIL pin_twice: the base layout has no spare cells"
  failed=$((failed + 1))
fi

# WIRING CHECK
# One held net's first wire is shifted by a track.
if [ -f "$good/metal_eco.def" ]; then
  python3 - "$good/metal_eco.def" "$good/steps/changes.tsv" "$work/moved_net.def" <<'EOF' > "$work/moved_net.txt" 2>&1
import re
import sys

changed = {line.split("\t")[1] for line in open(sys.argv[2]) if line.startswith("net\t")}
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
for match in re.finditer(r"\n    - (\S+) [^;]*?\+ ROUTED (\S+) \( (\d+) ", text[nets:]):
    if match.group(1).replace("\\", "") not in changed:
        start = nets + match.start(3)
        text = text[:start] + str(int(match.group(3)) + 480) + text[nets + match.end(3):]
        print(f"moved {match.group(1)}")
        break
open(sys.argv[3], "w").write(text)
EOF
  python3 flow/eco/metal_def.py compare "$base/5_4_eco.def" "$work/moved_net.def" "$good/steps/changes.tsv" \
    "$work/moved_net_report.txt" >> "$work/moved_net.txt" 2>&1
  expect moved_net $? "$work/moved_net.txt" 'FAIL 1 unchanged nets differ'
else
  echo "FAIL moved_net: no good variant in $good"
  failed=$((failed + 1))
fi

# MASK CHECK
if [ -f "$good/callanish.gds" ]; then
  klayout -zz -r $cases/add_base_shapes.py -rd input="$good/callanish.gds" -rd output="$work/base_layers.gds" \
    > "$work/base_layers.txt" 2>&1
  python3 checks/gds_masks.py "$base/callanish.gds" "$work/base_layers.gds" \
    --within "$(python3 flow/eco/metal_def.py extent "$good/steps/changes.tsv")" >> "$work/base_layers.txt" 2>&1
  status=$?
  expect base_layers $status "$work/base_layers.txt" 'FAIL masks outside .* changed: Activ, Metal4'
  expect far_wire $status "$work/base_layers.txt" 'FAIL drawn shapes changed outside .*: Metal2/0'
else
  echo "FAIL base_layers: no good variant GDS in $good"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
