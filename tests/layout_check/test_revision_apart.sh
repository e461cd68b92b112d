#!/bin/sh
# The layout check must refuse a placement in which one revision bit's cells lie apart. The case is
# the placed layout given as $1 with bit 2's tie-low moved 20 um along its row.
placed=$1
chains=$2
work=${3:-build/layout-check-revision}
mkdir -p $work
python3 - "$placed" "$work/revision_apart.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r'(- u_core\\/u_revision_id\\/u_bit_2_low sg13g2_tielo[^;]*?\( )(\d+)( \d+ \))'
text, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 20000) + m.group(3), text)
if count != 1:
    sys.exit('test_revision_apart: bit 2 tie-low not found in the placed layout')
open(sys.argv[2], 'w').write(text)
PYTHON
[ $? -eq 0 ] || exit 1
output=$(python3 checks/layout_check.py $work/revision_apart.def flow/config.mk $chains)
status=$?
if [ $status -eq 1 ] && printf '%s\n' "$output" | grep -q "^FAIL revision cells: bit 2: .* do not abut"; then
  echo "1 passed, 0 failed"
else
  printf '%s\n' "$output" | grep revision
  echo "missing: FAIL revision cells for bit 2 (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
