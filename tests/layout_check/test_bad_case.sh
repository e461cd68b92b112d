#!/bin/sh
# The layout check must refuse a placement with two south pads swapped and unbalanced chains.
cases=tests/cases/layout_check
output=$(python3 checks/layout_check.py $cases/bad_placed.def flow/config.mk $cases/bad_chains.tsv)
status=$?
passed=0
failed=0
for expected in "FAIL south pad order" "FAIL scan chains"; do
  if [ $status -eq 1 ] && printf '%s\n' "$output" | grep -q "^$expected"; then
    passed=$((passed + 1))
  else
    echo "missing: $expected (exit $status)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
