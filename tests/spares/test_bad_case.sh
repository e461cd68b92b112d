#!/bin/sh
# The spare report must refuse a layout whose spares were taken out, and one whose spares are
# wired wrong or chained. Both are made here from a good placed DEF and its chain list.
placed=${1:-build/flow/results/ihp-sg13g2/callanish/base/3_place.def}
chains=${2:-build/flow/results/ihp-sg13g2/callanish/base/scan_chains.tsv}
work=${3:-build/spares-bad}
for input in "$placed" "$chains"; do
  [ -s "$input" ] || { echo "missing input: $input"; exit 1; }
done
mkdir -p "$work"
limits="--min-spares 1000 --min-clusters 90 --max-worst 200 --max-p99 150"
passed=0
failed=0

expect() {
  label=$1
  status=$2
  output=$3
  shift 3
  for expected in "$@"; do
    if [ "$status" -eq 1 ] && printf '%s\n' "$output" | grep -q "^$expected"; then
      passed=$((passed + 1))
    else
      echo "$label, missing: $expected (exit $status)"
      failed=$((failed + 1))
    fi
  done
}

# NO SPARES
# Spare components, their pins on every net and their own tie nets are dropped.
sed -E -e 's/ \( spare_[0-9]+_[a-z0-9]+ [A-Z0-9_]+ \)//g' -e '/^ *- spare_[0-9]+_/d' "$placed" > "$work/no_spares.def"
output=$(python3 checks/spare_report.py "$work/no_spares.def" --scan-chains "$chains" $limits)
expect "no spares" $? "$output" "FAIL spare count" "FAIL spare clusters" "FAIL spare reach"

# MISWIRED SPARES
# One inverter input loses its tie, one nand2 output joins its cluster's high net, and a spare flop
# takes the place of the first chain's head.
sed -E -e 's/ \( spare_0_inv A \)//' -e 's/^( *- spare_1_high)/\1 ( spare_1_nand2 Y )/' "$placed" > "$work/miswired.def"
awk -F '\t' 'BEGIN {OFS = FS} NR == 2 {$3 = "spare_2_flop"} {print}' "$chains" > "$work/chained.tsv"
output=$(python3 checks/spare_report.py "$work/miswired.def" --scan-chains "$work/chained.tsv" $limits)
expect "miswired spares" $? "$output" "FAIL spare inputs tied" "FAIL spare outputs float" "FAIL spares off the scan chains"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
