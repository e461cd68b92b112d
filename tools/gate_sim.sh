#!/bin/bash
set -u -o pipefail
top=${1:?top}
file_list=${2:?file list}
log=${3:?log}
shift 3

command -v poppy > /dev/null || { echo "FAIL: poppy not found" | tee "$log"; exit 1; }

# START STATE
# START_STATE=random:SEED or ones runs the chip in two states from that start, while the bench stays in
# four. Left empty, every register of the netlist starts at X. The chip's models have no delays and
# -nospecify drops its timing, so the untimed fast forms change nothing but the pace, about five times.
chip=callanish_chip
two_state=(--two-state-module $chip --two-state-fast --two-state-untimed)
case ${START_STATE:-} in
  "") start_options=() ;;
  random:[0-9]*) start_options=(--two-state=random:${START_STATE#random:} "${two_state[@]}") ;;
  ones) start_options=(--two-state=1 "${two_state[@]}") ;;
  *) echo "FAIL: unknown START_STATE '$START_STATE'" | tee "$log"; exit 1 ;;
esac

# Netlist runs with the kit's models. Cell timing is off, so the run is zero-delay, and the
# remaining words are the bench's plusargs.
start=$(date +%s%N)
timeout ${SIM_TIMEOUT:-1800} poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps -DFUNCTIONAL \
  --threads ${THREADS:-4} --build-threads ${THREADS:-4} "${start_options[@]}" "$@" > "$log" 2>&1
status=$?
echo "simulator start state ${START_STATE:-X}" >> "$log"
echo "simulator exit $status, wall $(( ($(date +%s%N) - start) / 1000000 )) ms, $(poppy --version 2>&1 | head -1)" >> "$log"
exit $status
