#!/bin/bash
# Usage: run_bench_cases.sh TRIAL_DIR BUILD_DIR
# The trial's patched chip bench against three RTLs: the patched RTL must pass the runs that read
# IDCODE and STATUS bit 6, and the release RTL without the change and an RTL whose flag clear wins
# over the set must each fail one of them with the bench's own message. A build error or a run that
# stops without a verdict fails the script.
set -u
trial=${1:?trial folder}
out=$(realpath -m "${2:?build folder}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
bench=(callanish_tb_pkg.sv host_model.sv adc_source.sv jtag_driver.sv callanish_tb.sv)
runs=(
  "+test=tap +verilator+rand+reset+2 +verilator+seed+3"
  "+test=config"
  "+test=last_bin"
)
period=$(sed -n 's/^set ::core_period //p' constraints/grade_125.tcl)

# RTL COPIES
mkdir -p "$out/patched" "$out/release" "$out/clear_wins"
cp -r "$trial/rtl" "$out/patched/"
cp -r rtl "$out/release/"
cp -r "$trial/rtl" "$out/clear_wins/"
patch -s -d "$out/clear_wins" -p1 --forward --no-backup-if-mismatch \
  < tests/cases/eco_trial/record_seen_clear_wins.patch || { echo "FAIL clear_wins: patch does not apply"; exit 1; }

# BUILD AND RUN
failed=0
for case in patched release clear_wins; do
  dir=$out/$case
  files=$(sed "s|^rtl/|$dir/rtl/|; s|^$trial/rtl/|$dir/rtl/|" rtl/files.f)
  if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 4 \
      tests/unit/infra/kit_models.vlt --top-module callanish_tb --Mdir "$dir/obj" -o tb \
      $files "${models[@]}" $(printf "$trial/tb/%s " "${bench[@]}") > "$dir/build.log" 2>&1; then
    echo "FAIL $case: the bench did not build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  failing=()
  stopped=0
  for index in "${!runs[@]}"; do
    log=$dir/run_$index.log
    (cd "$trial" && timeout 120 "$dir/obj/tb" ${runs[$index]} +period_ns=$period) > "$log" 2>&1
    if [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      continue
    elif grep -q "BENCH FAIL" "$log"; then
      failing+=("${runs[$index]%% *}: $(grep -m1 -i 'fail\|error' "$log" | cut -c1-120)")
    else
      echo "FAIL $case: ${runs[$index]} stopped without a verdict, see $log"
      stopped=$((stopped + 1))
    fi
  done
  if [ $stopped -gt 0 ]; then
    failed=$((failed + 1))
  elif [ "$case" = patched ]; then
    [ ${#failing[@]} -eq 0 ] && echo "PASS patched: ${#runs[@]} runs passed" \
      || { echo "FAIL patched: ${failing[*]}"; failed=$((failed + 1)); }
  else
    [ ${#failing[@]} -gt 0 ] && printf "PASS $case: the bench failed %s\n" "${failing[@]}" \
      || { echo "FAIL $case: the patched bench passed an RTL without the change"; failed=$((failed + 1)); }
  fi
done
[ $failed -eq 0 ]
