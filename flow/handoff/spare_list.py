#!/usr/bin/env python3
"""Writes the spare cell list of a final DEF: instance, type, place and cluster."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not section:
    sys.exit(f"{args.def_file}: no units or components")
dbu = float(units.group(1))

rows = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (spare_\d+_\w+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
    cluster = int(re.match(r"spare_(\d+)_", name).group(1))
    rows.append((cluster, name, master, float(x) / dbu, float(y) / dbu, orient))
if not rows:
    sys.exit(f"{args.def_file}: no spare cells")

rows.sort()
with open(args.output, "w") as output:
    output.write(f"# Spare cells of the final layout ({args.def_file.split('/')[-1]}), written by "
                 "flow/handoff/spare_list.py. Do not edit.\n")
    output.write("instance\ttype\tx_um\ty_um\torient\tcluster\n")
    for cluster, name, master, x, y, orient in rows:
        output.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{cluster}\n")
print(f"spare cells: {len(rows)} in {len(set(row[0] for row in rows))} clusters")
