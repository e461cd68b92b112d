#!/bin/bash
# Usage: strict_antenna.sh GDS TOPCELL BUILD_DIR
# The deck resolves a relative report path from the GDS folder, so both paths are made absolute.
# The kit's antenna deck credits a net with a diode that only a higher metal joins. The copy written
# here credits a net only with a diode on the net itself, so nets into the SRAM macros show up.
set -u -o pipefail
gds=${1:?GDS}
top=${2:?top cell}
work=${3:?build folder}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "FAIL: missing $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "FAIL: missing the kit's antenna deck"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
gds=$(readlink -f "$gds")

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
if cmp -s "$decks/antenna.drc" "$work/strict.drc"; then
  echo "FAIL: the deck was not changed, so its diode rule no longer reads as expected"
  exit 1
fi

start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] && [ -f "$work/antenna.lyrdb" ] || { tail -5 "$work/antenna.log"; echo "FAIL: deck run ended $status after $seconds s"; exit 1; }

markers=$(grep -c "<item>" "$work/antenna.lyrdb")
echo "strict antenna deck: $markers markers in $seconds s, report $work/antenna.lyrdb"
$PYTHON_EXE - "$work/antenna.lyrdb" "$markers" <<'COUNT' || exit 1
import collections, sys
import xml.etree.ElementTree as ElementTree
items = ElementTree.parse(sys.argv[1]).getroot().iter("item")
counts = collections.Counter(item.findtext("category").strip("'") for item in items)
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if sum(counts.values()) != int(sys.argv[2]):
    sys.exit(f"FAIL: the markers by rule add up to {sum(counts.values())}, not {sys.argv[2]}")
COUNT
[ "$markers" -eq 0 ]
