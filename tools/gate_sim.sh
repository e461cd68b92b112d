#!/bin/bash
set -u -o pipefail
top=${1:?top}
file_list=${2:?file list}
log=${3:?log}
shift 3

command -v poppy > /dev/null || { echo "FAIL: poppy not found" | tee "$log"; exit 1; }

# Netlist runs with the kit's models. Cell timing is off, so the run is zero-delay, and the
# remaining words are the bench's plusargs.
start=$(date +%s%N)
timeout ${SIM_TIMEOUT:-1800} poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps -DFUNCTIONAL \
  --threads ${THREADS:-4} --build-threads ${THREADS:-4} "$@" > "$log" 2>&1
status=$?
echo "simulator exit $status, wall $(( ($(date +%s%N) - start) / 1000000 )) ms, $(poppy --version 2>&1 | head -1)" >> "$log"
exit $status
