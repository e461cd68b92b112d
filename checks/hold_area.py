import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, fail, read_def_components, read_lef_cells  # noqa: E402

LIMIT_PCT = 10.0
REPAIR_CELL = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")


def counted(cell):
    """Logic cells count; fill, decap, taps, pads and macros do not."""
    return cell.kind.startswith("CORE") and "SPACER" not in cell.kind and "WELLTAP" not in cell.kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF after hold repair")
    parser.add_argument("--before", help="DEF of the same layout just before hold repair")
    parser.add_argument("--names", default="hold*", help="space-separated patterns of hold buffer names")
    args = parser.parse_args()

    try:
        cells = read_lef_cells()
        components = read_def_components(args.layout)
        before = read_def_components(args.before) if args.before else None
    except CheckError as error:
        fail(str(error))

    unknown = sorted({master for master in components.values() if master not in cells})
    if unknown:
        fail(f"{args.layout}: cells with no LEF view: {' '.join(unknown[:5])}")

    patterns = args.names.split()
    total = 0.0
    by_name = {}
    by_comparison = {}
    for name, master in components.items():
        cell = cells[master]
        if not counted(cell):
            continue
        total += cell.area
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            by_name[name] = cell.area
        if before is not None and name not in before and REPAIR_CELL.match(master):
            by_comparison[name] = cell.area
    if total == 0.0:
        fail(f"{args.layout}: no logic cells")

    # Finding none by name alone more likely means the names differ than that no hold buffer was needed.
    if not by_name and before is None:
        fail(f"no cell of {args.layout} matches {' '.join(patterns)}; give the layout before hold repair")

    hold = {**by_name, **by_comparison}
    hold_area = sum(hold.values())
    share = 100.0 * hold_area / total
    print(f"cell area {total:.1f} um2")
    print(f"hold buffers by name ({' '.join(patterns)}): {len(by_name)} cells, {sum(by_name.values()):.1f} um2")
    if before is not None:
        print(f"buffers added since {os.path.basename(args.before)}: {len(by_comparison)} cells, "
              f"{sum(by_comparison.values()):.1f} um2")
    print(f"hold buffer area {hold_area:.1f} um2, {share:.2f}% of cell area (limit under {LIMIT_PCT:.0f}%)")
    if share >= LIMIT_PCT:
        fail(f"hold buffers take {share:.2f}% of cell area")
    print("PASS: hold buffer area")


if __name__ == "__main__":
    main()
