import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
WIDE_SPACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wide_space.drc")
PAD_CELLS = re.compile(r"^sg13g2_(IOPad\w+|Corner)$")
BOND_CELLS = re.compile(r"^bondpad_\w+$")
REFERENCE_PITCH = 400.0
MATCH = 1.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def rows_box(def_path):
    """Core box in um, from the DEF's rows."""
    units = None
    rows = []
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = row.match(line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or len(rows) < 2:
        fail(f"no units or rows in {def_path}")
    heights = sorted(set(y for _, y, _ in rows))
    return [min(r[0] for r in rows) / units, heights[0] / units,
            max(r[2] for r in rows) / units, (2 * heights[-1] - heights[-2]) / units]


# PADS
# Each pad cell of the top with its bond pad, as transformations in um
def pad_instances(layout, top):
    pads, bonds = [], []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if PAD_CELLS.match(name):
            pads.append([instance.cell_index, instance.dcplx_trans, None])
        elif BOND_CELLS.match(name):
            bonds.append((instance.cell_index, instance.dcplx_trans))
    if not pads:
        fail("no pad cells at the top")
    for bond_index, bond_trans in bonds:
        centre = bond_trans * layout.cell(bond_index).dbbox().center()
        nearest = min(pads, key=lambda pad: (pad[1] * layout.cell(pad[0]).dbbox().center()).distance(centre))
        if nearest[2] is not None:
            fail(f"two bond pads at the pad at {nearest[1]}")
        nearest[2] = (bond_index, nearest[1].inverted() * bond_trans)
    return pads


def footprint(layout, pad):
    box = pad[1] * layout.cell(pad[0]).dbbox()
    if pad[2] is not None:
        box += (pad[1] * pad[2][1]) * layout.cell(pad[2][0]).dbbox()
    return box


def pad_kind(layout, pad):
    bond = None if pad[2] is None else (layout.cell(pad[2][0]).name, str(pad[2][1]))
    return (layout.cell(pad[0]).name, bond)


def write_reference(layout, pads, output):
    """Each kind of pad, with its bond pad placed as on the chip, alone in a column of its own."""
    reference = layout.create_cell("lone_pads")
    kinds = {}
    for pad in pads:
        kind = pad_kind(layout, pad)
        if kind in kinds:
            continue
        offset = db.DCplxTrans(db.DVector(len(kinds) * REFERENCE_PITCH, 0.0))
        kinds[kind] = offset
        reference.insert(db.DCellInstArray(pad[0], offset))
        if pad[2] is not None:
            reference.insert(db.DCellInstArray(pad[2][0], offset * pad[2][1]))
    options = db.SaveLayoutOptions()
    options.add_cell(reference.cell_index())
    layout.write(output, options)
    return reference, kinds


def cut_band(layout, top, core, margin, output):
    """The band from the die edge to margin um outside the core box, as a top cell of its own. Cells
    are kept whole where they stay clear of the inner box and left out where they reach into it, and
    the top's own shapes are cut at its edge."""
    die = top.dbbox()
    inner = [core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin]
    if not (die.left < inner[0] < inner[2] < die.right and die.bottom < inner[1] < inner[3] < die.top):
        fail(f"the core box {core} does not lie inside the die {die}")
    inner_box = db.DBox(*inner).to_itype(layout.dbu)
    band = layout.create_cell(f"{top.name}_band")
    for instance in top.each_inst():
        if not instance.bbox().overlaps(inner_box):
            band.insert(instance.cell_inst)
    outside = db.Region(top.bbox().enlarged(1, 1)) - db.Region(inner_box)
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        band.shapes(layer).insert(db.Region(shapes) & outside)
        band.shapes(layer).insert(db.Texts(shapes) & outside)
    options = db.SaveLayoutOptions()
    options.add_cell(band.cell_index())
    layout.write(output, options)
    return band, inner


# DECKS
def start_deck(deck, name, gds, top, work, threads):
    report = os.path.join(work, f"{name}.lyrdb")
    log = os.path.join(work, f"{name}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    out = open(os.path.join(work, f"{name}.out"), "w")
    return name, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT), report


def read_markers(report):
    """Each marker of a report as (rule, cell, variant, box in um), in the coordinates of the cell
    that the deck found it in."""
    found = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell, _, variant = (item.findtext("cell") or "").partition(":")
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for value in values for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if not rule or not cell or len(numbers) < 2 or len(numbers) % 2:
            fail(f"unparsed marker in {report}: {rule} {cell} {values}")
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        found.append((rule, cell, variant, box))
    return found


def orientation(trans):
    return db.DTrans(trans.rot(), trans.is_mirror(), 0.0, 0.0).to_s().split()[0]


def placements(layout, top, name, variant):
    """Transformations from a cell to the top, for every placement in the given orientation."""
    if name == top.name:
        return [db.DCplxTrans()]
    cell = layout.cell(name)
    if cell is None:
        fail(f"a marker lies in cell {name}, which the layout does not have")
    found = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        trans = iterator.dtrans() * iterator.inst_dtrans()
        if not variant or orientation(trans) == variant:
            found.append(trans)
        iterator.next()
    if not found:
        fail(f"no placement of cell {name} in orientation {variant or 'any'}")
    return found


def finish(runs, work):
    found = {}
    for name, process, report in runs:
        status = process.wait()
        if status != 0 or not os.path.isfile(report):
            fail(f"the deck run {name} ended {status}, report {'written' if os.path.isfile(report) else 'missing'}; "
                 f"see {work}/{name}.out")
        found[name] = read_markers(report)
    return found


def near(first, second):
    return (abs(first.left - second.left) < MATCH and abs(first.bottom - second.bottom) < MATCH
            and abs(first.right - second.right) < MATCH and abs(first.top - second.top) < MATCH)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("work")
    parser.add_argument("--def", dest="def_path", help="DEF whose rows give the core box")
    parser.add_argument("--core", nargs=4, type=float, help="core box in um, in place of --def")
    parser.add_argument("--margin", type=float, default=2.5, help="um between the band and the core rows")
    parser.add_argument("--edge", type=float, default=0.5, help="um either side of an inner cut line")
    parser.add_argument("--threads", type=int, default=5)
    args = parser.parse_args()

    for deck in (os.path.join(DECKS, "ihp-sg13g2.drc"), os.path.join(DECKS, "rule_decks/sg13g2_maximal.drc"), WIDE_SPACE):
        if not os.path.isfile(deck):
            fail(f"the deck {deck} is missing")
    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    core = args.core if args.core else rows_box(args.def_path) if args.def_path else None
    if core is None:
        fail("give --def or --core")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    pads = pad_instances(layout, top)
    reference, kinds = write_reference(layout, pads, os.path.join(work, "lone_pads.gds"))
    band, inner = cut_band(layout, top, core, args.margin, os.path.join(work, "band.gds"))

    threads = max(1, args.threads // 5)
    main_deck = os.path.join(DECKS, "ihp-sg13g2.drc")
    maximal_deck = os.path.join(DECKS, "rule_decks/sg13g2_maximal.drc")
    runs = [start_deck(deck, f"{part}_{name}", os.path.join(work, f"{part}.gds"), part_top.name, work, threads)
            for part, part_top in (("band", band), ("lone_pads", reference))
            for name, deck in (("main", main_deck), ("maximal", maximal_deck))]
    runs.append(start_deck(WIDE_SPACE, "die_wide", os.path.abspath(args.gds), top.name, work, threads))
    found = finish(runs, work)
    seconds = time.time() - start

    # Lone pads
    # A marker that a lone pad with its bond pad shows too, at the same place within a micron, comes
    # from the kit's cells and their stock arrangement. It is listed, not counted.
    lone = collections.defaultdict(list)
    for deck in ("main", "maximal"):
        for rule, cell, variant, box in found[f"lone_pads_{deck}"]:
            for trans in placements(layout, reference, cell, variant):
                placed = trans * box
                for kind, offset in kinds.items():
                    if abs(placed.center().x - offset.disp.x) < REFERENCE_PITCH / 2:
                        lone[(deck, rule, kind)].append(offset.inverted() * placed)

    def as_on_lone_pad(deck, rule, box):
        for pad in pads:
            if box.inside(footprint(layout, pad).enlarged(MATCH, MATCH)):
                local = pad[1].inverted() * box
                if any(near(local, other) for other in lone[(deck, rule, pad_kind(layout, pad))]):
                    return True
        return False

    # Cut lines
    # Shapes cut at the inner box leave slivers and half vias that the layout does not have.
    inner_box = db.DBox(*inner)

    def on_cut(box):
        return box.enlarged(args.edge, args.edge).overlaps(inner_box)

    counted, listed, in_cells, cut = collections.Counter(), collections.Counter(), collections.Counter(), 0
    first = {}
    for deck in ("main", "maximal"):
        for rule, cell, variant, box in found[f"band_{deck}"]:
            placed = [trans * box for trans in placements(layout, band, cell, variant)]
            if cell == band.name and on_cut(box) and not any(box.inside(footprint(layout, pad)) for pad in pads):
                cut += 1
            elif all(as_on_lone_pad(deck, rule, each) for each in placed):
                listed[(deck, rule)] += 1
            else:
                counted[(deck, rule)] += 1
                first.setdefault((deck, rule), (cell, placed[0]))

    # Wide lines
    # A marker inside a cell below the top lies in the kit's own layout of that cell.
    for rule, cell, variant, box in found["die_wide"]:
        if cell != top.name:
            in_cells[("own", rule)] += 1
        else:
            counted[("own", rule)] += 1
            first.setdefault(("own", rule), (cell, box))

    print(f"kit decks on the band and wide lines on the die: {sum(counted.values())} markers counted, "
          f"{sum(listed.values())} as on a lone pad, {sum(in_cells.values())} inside kit cells, "
          f"{cut} at the inner cut line, in {seconds:.0f} s")
    for (deck, rule), count in sorted(counted.items()):
        cell, box = first[(deck, rule)]
        print(f"  counted {deck} {rule}: {count}, first at ({box.center().x:.2f}, {box.center().y:.2f})")
    for (deck, rule), count in sorted(listed.items()):
        print(f"  as on a lone pad {deck} {rule}: {count}")
    for (deck, rule), count in sorted(in_cells.items()):
        print(f"  inside kit cells {deck} {rule}: {count}")
    sys.exit(1 if counted else 0)


if __name__ == "__main__":
    main()
