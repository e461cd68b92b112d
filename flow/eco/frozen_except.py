import json
import sys

# Only the swept gates are listed, for the reason that the header gives.
HEADER = """\
# Written by make eco_function_except from the function ECO's change list; edit the stage, not this file.
# Removed fillers and added cells stand in the stage's report. The frozen check flags neither
# with placement and clock_tree kept, and it rejects a name that matches no change.
"""


def main(changes_path, output_path):
    swept = []
    added = 0
    with open(changes_path) as changes:
        next(changes)
        for line in changes:
            kind, name, _master = line.rstrip("\n").split("\t")
            if kind == "removed":
                swept.append(name)
            elif kind == "added":
                added += 1
    if not added or not swept:
        sys.exit(f"{changes_path}: {added} cells added and {len(swept)} gates swept, expected some of both")

    lines = [HEADER, "[frozen]"]
    reason = (f"the function ECO added {added} cells for the new fan-in cones of the BIST status registers, "
              f"and these {len(swept)} gates of the old cones then drove nothing and were removed")
    lines.append("reason = " + json.dumps(reason))
    lines.append("except = [")
    lines.extend(f"  {json.dumps(name)}," for name in sorted(swept))
    lines.append("]")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
