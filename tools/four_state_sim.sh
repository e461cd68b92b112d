#!/bin/bash
set -u -o pipefail
top=${1:?top}
file_list=${2:?file list}
log=${3:?log}
shift 3

command -v poppy > /dev/null || { echo "FAIL: poppy not found"; exit 1; }

# Registers and memories start at X. Kit cell timing is off, so the run is zero-delay, and the
# remaining words are the bench's plusargs.
timeout 900 poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps -DFUNCTIONAL \
  --threads ${THREADS:-3} --build-threads ${THREADS:-3} "$@" > "$log" 2>&1
