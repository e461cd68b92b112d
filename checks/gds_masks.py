"""Compare two GDS files mask by mask and fail where a mask outside the allowed ones changed."""
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

DEFAULT_ALLOWED = "Metal1,Via1,Metal2,Via2,Metal3"


def layer_names(path):
    """Mask names by GDS layer number, from the kit's layer properties."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<.]+)\.[^<]*</name>\s*<source>(\d+)/\d+(?:@\d+)?</source>", text):
        names.setdefault(int(source), name)
    return names


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def flat(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--allowed", default=DEFAULT_ALLOWED, help="masks that may change, by name")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--within", help="left,bottom,right,top in um: drawn shapes of the allowed masks "
                        "may change only inside this box; fill (datatype 22) may change anywhere")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    allowed = set(args.allowed.split(",")) if args.allowed else set()
    unknown = allowed - set(names.values())
    if unknown:
        raise SystemExit(f"FAIL unknown mask names {', '.join(sorted(unknown))}")

    base, base_top = read(args.base)
    eco, eco_top = read(args.eco)
    if base.dbu != eco.dbu or base_top.name != eco_top.name:
        raise SystemExit("FAIL the two files differ in database unit or top cell")

    pairs = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    # LAYER BY LAYER
    # Each layer and datatype is flattened and the two are compared by XOR in tiles, several at a
    # time. A mask is counted as changed if any of its datatypes differs.
    processor = db.TilingProcessor()
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.dbu = base.dbu
    outputs = {}
    for number, (layer, datatype) in enumerate(sorted(pairs)):
        for name, layout, top in (("a", base, base_top), ("b", eco, eco_top)):
            index = layout.find_layer(layer, datatype)
            walk = top.begin_shapes_rec(index) if index is not None else db.RecursiveShapeIterator(layout, top, [])
            processor.input(f"{name}{number}", walk)
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.execute("mask comparison")

    changed = defaultdict(list)
    for (layer, datatype), difference in outputs.items():
        if not difference.is_empty():
            mask = names.get(layer, f"layer {layer}")
            changed[mask].append((datatype, difference.merged().count(), difference.area() * base.dbu ** 2,
                                  difference.bbox()))
    compared = len(outputs)

    within = None
    if args.within:
        left, bottom, right, top = (round(float(value) / base.dbu) for value in args.within.split(","))
        within = db.Box(left, bottom, right, top)

    print(f"{'mask':14} {'datatype':>8} {'pieces':>8} {'area um2':>12}  {'extent um':34} status")
    faults = 0
    outside = []
    for mask in sorted(changed):
        for datatype, count, area, extent in changed[mask]:
            status = "allowed" if mask in allowed else "FORBIDDEN"
            if mask in allowed and within is not None and datatype != 22 and not extent.inside(within):
                status = "OUTSIDE"
                outside.append(f"{mask}/{datatype}")
            faults += status != "allowed"
            corners = (extent.left, extent.bottom, extent.right, extent.top)
            box = ",".join(f"{value * base.dbu:.1f}" for value in corners)
            print(f"{mask:14} {datatype:8d} {count:8d} {area:12.3f}  {box:34} {status}")
    unchanged = len({names.get(layer, layer) for layer, _ in pairs}) - len(changed)
    print(f"{compared} layer/datatype pairs compared, {len(changed)} masks changed, {unchanged} unchanged")
    forbidden = [mask for mask in sorted(changed) if mask not in allowed]
    if forbidden:
        print(f"FAIL masks outside {args.allowed or 'none'} changed: {', '.join(forbidden)}")
    if outside:
        print(f"FAIL drawn shapes changed outside {args.within} um: {', '.join(outside)}")
    if faults:
        return 1
    print(f"PASS only {', '.join(sorted(changed)) or 'no'} masks changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
