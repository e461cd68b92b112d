"""DEF wiring edits of the metal-only ECO: prune, splice and compare."""
import argparse
import os
import re
import sys
from collections import defaultdict

ECO_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


# DEF SECTIONS
def read_def(path):
    """Return the text before NETS, the nets as an ordered dict of entries, and the text after."""
    with open(path) as handle:
        text = "".join(line for line in handle if not line.startswith("#"))
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL {path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n(?=    - )", text[start.end():end.start()].rstrip("\n")):
        if not entry.strip():
            continue
        name = entry.split(None, 2)[1]
        nets[name] = entry
    return text[:start.start()], nets, text[end.start():]


def write_def(path, head, nets, tail):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(nets)} ;\n")
        for entry in nets.values():
            handle.write(entry.rstrip("\n") + "\n")
        handle.write(tail)


def plain(name):
    return name.replace("\\", "")


def split_entry(entry):
    """Split a net entry into its head and its wiring elements, one per path or via or patch."""
    body = entry.rstrip().rstrip(";").rstrip()
    parts = re.split(r"\s*\n\s*(?=\+ ROUTED |NEW )|\s+(?=\+ ROUTED )", body)
    head = parts[0]
    elements = []
    for part in parts[1:]:
        part = part.strip()
        if part.startswith("+ ROUTED "):
            part = part[len("+ ROUTED "):]
        elif part.startswith("NEW "):
            part = part[len("NEW "):]
        elements.append(" ".join(part.split()))
    return head, elements


def join_entry(head, elements):
    if not elements:
        return head + " ;"
    lines = [head, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " ;"


# WIRE GRAPH
def parse_element(element, vias):
    """Return the element's layers and the nodes (layer, x, y) that it touches."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    index = 1
    if index < len(tokens) and tokens[index] in ("TAPER",):
        index += 1
    if index < len(tokens) and tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
        index += 2
    points = []
    x = y = None
    via = None
    rect = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if rect:
                rect = False
            else:
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
        elif token == "RECT":
            rect = True
        elif token == "VIRTUAL":
            pass
        else:
            via = token
        index += 1
    if via:
        if via not in vias:
            raise SystemExit(f"FAIL unknown via {via}")
        bottom, top = vias[via]
        cut = f"Via{bottom[-1]}" if bottom.startswith("Metal") else via
        return {bottom, top, cut}, [(bottom, *points[-1]), (top, *points[-1])], None
    if len(points) == 2:
        return {layer}, [(layer, *points[0]), (layer, *points[1])], (layer, points[0], points[1])
    return {layer}, [(layer, *points[0])], None


class Wire:
    def __init__(self, elements, vias):
        self.elements = elements
        self.parsed = [parse_element(element, vias) for element in elements]
        self.touch = defaultdict(set)
        for number, (_, nodes, _) in enumerate(self.parsed):
            for node in nodes:
                self.touch[node].add(number)
        # A node on the inside of a segment of its layer joins that segment.
        for number, (_, nodes, segment) in enumerate(self.parsed):
            if not segment:
                continue
            layer, (x0, y0), (x1, y1) = segment
            for node in list(self.touch):
                if node[0] != layer or number in self.touch[node]:
                    continue
                _, x, y = node
                if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
                    self.touch[node].add(number)
                    nodes.append(node)

    def nodes(self, number):
        return self.parsed[number][1]


def inside(node, boxes):
    layer, x, y = node
    return any(box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes)


def prune(elements, removed_boxes, kept_boxes, vias):
    """Remove the wire that only served the removed pins, walking back from them to the rest."""
    wire = Wire(elements, vias)
    live = set(range(len(elements)))

    def terminal(node):
        return inside(node, kept_boxes)

    def links(node, number):
        return terminal(node) or any(other in live for other in wire.touch[node] if other != number)

    pending = [number for node in wire.touch if inside(node, removed_boxes) and not terminal(node)
               for number in wire.touch[node]]
    while pending:
        number = pending.pop()
        if number not in live:
            continue
        nodes = wire.nodes(number)
        if any(terminal(node) for node in nodes):
            continue
        if sum(1 for node in set(nodes) if links(node, number)) > 1:
            continue
        live.discard(number)
        for node in nodes:
            pending.extend(other for other in wire.touch[node] if other in live)
    kept = [elements[number] for number in sorted(live)]
    pruned = [elements[number] for number in range(len(elements)) if number not in live]
    return kept, pruned, wire, live


def groups(wire, live, boxes):
    """Count the groups of connected wire that reach the given pins."""
    parent = {number: number for number in live}

    def find(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for node, numbers in wire.touch.items():
        numbers = [number for number in numbers if number in live]
        for number in numbers[1:]:
            parent[find(number)] = find(numbers[0])
    reached = set()
    for node, numbers in wire.touch.items():
        if inside(node, boxes):
            reached.update(find(number) for number in numbers if number in live)
    return len(reached)


# CHANGES
def read_changes(path):
    nets = {}
    vias = {}
    targets = {}
    boxes = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets[fields[1]] = fields[2]
            elif fields[0] == "via":
                vias[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "target":
                targets[fields[1]] = fields[2]
            elif fields[0] in ("added", "kept", "removed"):
                box = (fields[3], *map(int, fields[4:8]))
                boxes[fields[1]][fields[0]].append(box)
    return nets, vias, targets, boxes


def entry_name(nets, name):
    if name in nets:
        return name
    for key in nets:
        if plain(key) == plain(name):
            return key
    return None


def command_prune(args):
    """Prune each net that lost pins. A changed net whose wire lies on the ECO layers alone is cleared
    instead, to be routed whole: its old wire may pass over the freed pins or lie on the pin that a
    branch would end on, and block the way into them."""
    changed, vias, _, boxes = read_changes(args.changes)
    head, nets, tail = read_def(args.input)
    faults = 0
    with open(args.report, "w") as report:
        for name, kind in changed.items():
            key = entry_name(nets, name)
            if key is None:
                continue
            net_head, elements = split_entry(nets[key])
            layers = {layer for element in elements for layer in parse_element(element, vias)[0]}
            if layers <= ECO_LAYERS:
                kind = "whole"
            if kind == "whole":
                kept, pruned = [], elements
            else:
                kept, pruned, wire, live = prune(elements, boxes[name]["removed"], boxes[name]["kept"], vias)
                before = groups(wire, set(range(len(elements))), boxes[name]["kept"])
                after = groups(wire, live, boxes[name]["kept"])
                if after > before:
                    print(f"FAIL {name}: pruning split the wire of the kept pins ({before} to {after} groups)")
                    faults += 1
            layers = sorted({layer for element in pruned for layer in parse_element(element, vias)[0]})
            report.write(f"{name}\t{kind}\t{len(pruned)}\t{','.join(layers)}\n")
            nets[key] = join_entry(net_head, kept)
    write_def(args.output, head, nets, tail)
    return 1 if faults else 0


def command_splice(args):
    """Add the wiring of each routed net of the scratch DEF to its own net in the pruned DEF."""
    head, nets, tail = read_def(args.input)
    _, scratch, _ = read_def(args.scratch)
    with open(args.routes) as handle:
        routes = [line.split() for line in handle if line.strip()]
    for scratch_name, name in routes:
        key = entry_name(scratch, scratch_name)
        target = entry_name(nets, name)
        if key is None or target is None:
            print(f"FAIL net {scratch_name} or {name} is missing")
            return 1
        _, wiring = split_entry(scratch[key])
        if not wiring:
            print(f"FAIL {name}: the router left it without wire")
            return 1
        net_head, elements = split_entry(nets[target])
        nets[target] = join_entry(net_head, elements + wiring)
    write_def(args.output, head, nets, tail)
    return 0


def command_compare(args):
    """Every net but the changed ones must keep its wiring exactly, and the rest of the DEF too."""
    changed, vias, _, _ = read_changes(args.changes)
    pruned = os.path.join(os.path.dirname(args.changes), "pruned.txt")
    if os.path.exists(pruned):
        with open(pruned) as handle:
            for line in handle:
                fields = line.split("\t")
                changed[fields[0]] = fields[1]
    base_head, base_nets, base_tail = read_def(args.base)
    head, nets, tail = read_def(args.eco)
    faults = []
    if base_head != head:
        faults.append("the sections before NETS differ (components, pins, supplies or vias)")
    if base_tail != tail:
        faults.append("the text after NETS differs")
    moved = []
    for key, entry in base_nets.items():
        if plain(key) in changed:
            continue
        if nets.get(key) != entry:
            moved.append(plain(key))
    extra = [plain(key) for key in nets if key not in base_nets and plain(key) not in changed]
    if moved:
        faults.append(f"{len(moved)} unchanged nets differ from the base, first {moved[0]}")
    if extra:
        faults.append(f"{len(extra)} nets are new but not in the patch, first {extra[0]}")
    rows = []
    for name, kind in sorted(changed.items()):
        key = entry_name(nets, name)
        base_key = entry_name(base_nets, name)
        new = split_entry(nets[key])[1] if key else []
        old = split_entry(base_nets[base_key])[1] if base_key else []
        added = [element for element in new if element not in old]
        removed = [element for element in old if element not in new]
        layers_added = sorted({layer for element in added for layer in parse_element(element, vias)[0]})
        layers_removed = sorted({layer for element in removed for layer in parse_element(element, vias)[0]})
        outside = sorted(set(layers_added + layers_removed) - ECO_LAYERS)
        if outside:
            faults.append(f"{name} changes wire on {','.join(outside)}")
        rows.append((name, kind, len(old), len(added), len(removed), ",".join(layers_added) or "-"))
    with open(args.report, "w") as report:
        report.write(f"{'net':50} {'kind':7} {'base':>6} {'added':>6} {'removed':>8}  layers added\n")
        for row in rows:
            report.write(f"{row[0]:50} {row[1]:7} {row[2]:6d} {row[3]:6d} {row[4]:8d}  {row[5]}\n")
        held = len([key for key in base_nets if plain(key) not in changed])
        report.write(f"\nunchanged nets compared: {held}, differing: {len(moved)}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS {len(base_nets)} base nets: only the {len(changed)} changed nets differ, "
              "on Metal1 to Metal3 alone")
    return 1 if faults else 0


def command_extent(args):
    """The box around every pin of the changed nets, in microns, with a margin, for the mask check."""
    _, _, _, boxes = read_changes(args.changes)
    points = [box for net in boxes.values() for role in net.values() for box in role]
    if not points:
        print("FAIL no pins of changed nets")
        return 1
    margin = args.margin * 1000
    left = min(box[1] for box in points) - margin
    bottom = min(box[2] for box in points) - margin
    right = max(box[3] for box in points) + margin
    top = max(box[4] for box in points) + margin
    print(",".join(f"{value / 1000:.3f}" for value in (left, bottom, right, top)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prune_parser = commands.add_parser("prune")
    prune_parser.add_argument("input")
    prune_parser.add_argument("changes")
    prune_parser.add_argument("output")
    prune_parser.add_argument("report")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("input")
    splice_parser.add_argument("scratch")
    splice_parser.add_argument("routes")
    splice_parser.add_argument("output")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("base")
    compare_parser.add_argument("eco")
    compare_parser.add_argument("changes")
    compare_parser.add_argument("report")
    extent_parser = commands.add_parser("extent")
    extent_parser.add_argument("changes")
    extent_parser.add_argument("--margin", type=float, default=20.0, help="microns")
    args = parser.parse_args()
    handler = {"prune": command_prune, "splice": command_splice, "compare": command_compare,
               "extent": command_extent}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
