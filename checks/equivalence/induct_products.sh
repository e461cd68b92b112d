#!/bin/bash
# Usage: induct_products.sh FOLDER BUDGET
# Proves the miter in FOLDER (miter.il, top.sv and invariants.sv, as prove_units.sh writes them) by
# one-step induction in which every product is an uninterpreted function, after a base case of
# INDUCTION_BASE steps from the reset with the real products. Prints PASS, FAIL (a trace from the
# reset, with the failing assertion) or OPEN, and the step that decided it.
set -u -o pipefail
folder=$(cd "${1:?miter folder}" && pwd)
budget=${2:?budget in seconds}
base_steps=${INDUCTION_BASE:-24}
here=$(cd "$(dirname "$0")" && pwd)
work=$folder/induction
rm -rf "$work" && mkdir -p "$work" && cd "$work" || exit 1
command -v yosys-smtbmc > /dev/null || { echo "FAIL: yosys-smtbmc missing"; exit 1; }

# MODEL
# The multiclock model, with each clock a free input, as the model checker's own flow builds it
reads="read_rtlil $folder/miter.il; read_verilog -formal $folder/top.sv; read_verilog -formal -sv $folder/invariants.sv"
yosys -q -l design.log -p "$reads; prep -top proof_top; hierarchy -smtcheck; rename -witness; write_rtlil design.il" \
  > /dev/null 2>&1 || { echo "FAIL: no model ($(grep -m1 ERROR design.log))"; exit 1; }
yosys -q -l model.log -p "read_rtlil design.il; scc -select; simplemap; select -clear; memory_nordff; clk2fflogic;
  opt_clean; formalff -setundef -clk2ff -ff2anyinit -hierarchy; chformal -live -fair -cover -remove; opt_clean; check;
  setundef -undriven -anyseq; opt -fast; rename -witness; opt_clean; hierarchy -smtcheck; delete */t:\$print;
  formalff -assume; dffunmap;
  write_smt2 -wires model.smt2" > /dev/null 2>&1 || { echo "FAIL: no model ($(grep -m1 ERROR model.log))"; exit 1; }
python3 "$here/product_functions.py" model.smt2 model_functions.smt2 > functions.log 2>&1 \
  || { echo "FAIL: $(tail -1 functions.log)"; exit 1; }

# BASE CASE AND INDUCTION STEP
failed() { grep -m1 -o "Assert failed in [^ ]* [^ ]*" "$1" | sed 's/Assert failed in //; s/:$//'; }
start=$(date +%s)
timeout "$budget" yosys-smtbmc -s yices --presat --unroll -t "$base_steps" --noprogress model.smt2 > base.log 2>&1
if grep -q "Status: FAILED" base.log; then
  echo "FAIL: $(failed base.log) in the base case, $(( $(date +%s) - start )) s"
  exit 0
elif ! grep -q "Status: PASSED" base.log; then
  echo "OPEN: the base case of $base_steps steps gave no answer in $(( $(date +%s) - start )) s"
  exit 0
fi
left=$(( budget - ($(date +%s) - start) ))
[ $left -gt 0 ] || { echo "OPEN: no time left for the induction step"; exit 0; }
timeout "$left" yosys-smtbmc -s yices --presat -i -t 1 --noprogress model_functions.smt2 > step.log 2>&1
if grep -q "Status: PASSED" step.log; then
  echo "PASS: base case of $base_steps steps and induction step, $(( $(date +%s) - start )) s, $(cat functions.log)"
elif grep -q "Status: FAILED" step.log; then
  echo "OPEN: the induction step fails at $(failed step.log), which is no trace from the reset"
else
  echo "OPEN: the induction step gave no answer in $(( $(date +%s) - start )) s"
fi
