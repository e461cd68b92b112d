import re
import sys

# The router writes a net's paths in the order it made them, so a wire can end at a via that comes
# later in the list. The extractor joins a path to the points made before it, and left the far part of
# such a net open in the 2.3 layout (spare_2_low). Every via of a net is therefore written first, in
# the router's order, and the wires and patches follow in theirs. The shapes are the same.
VIA_PATH = re.compile(r"^\S+(?: TAPER| TAPERRULE \S+)? \( \S+ \S+ \) (?!RECT\b)\S+$")


def order_paths(routing):
    tokens = routing.split()
    if "+" in tokens:
        return None
    paths = []
    current = []
    for token in tokens:
        if token == "NEW":
            paths.append(" ".join(current))
            current = []
        else:
            current.append(token)
    paths.append(" ".join(current))
    if any(not path for path in paths):
        return None
    vias = [path for path in paths if VIA_PATH.match(path)]
    others = [path for path in paths if not VIA_PATH.match(path)]
    ordered = vias + others
    if sorted(ordered) != sorted(paths):
        return None
    return paths, ordered


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no NETS section in {source}")
    body = text[start:end]

    statements = body.split(";\n")
    moved = 0
    routed = 0
    output = []
    for statement in statements:
        where = statement.find("+ ROUTED ")
        if where < 0:
            output.append(statement)
            continue
        routed += 1
        result = order_paths(statement[where + len("+ ROUTED "):])
        if result is None:
            sys.exit(f"FAIL: cannot read the routing of {statement.split()[1] if len(statement.split()) > 1 else '?'}")
        paths, ordered = result
        if ordered != paths:
            moved += 1
        indent = statement[:where][len(statement[:where].rstrip(" ")):]
        lines = [f"+ ROUTED {ordered[0]}"] + [f"NEW {path}" for path in ordered[1:]]
        output.append(statement[:where] + f"\n{indent}".join(lines) + " ")

    with open(target, "w") as handle:
        handle.write(text[:start] + ";\n".join(output) + text[end:])
    print(f"PASS: {routed} routed nets, vias put first in {moved}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: def_path_order.py FINAL_DEF ORDERED_DEF")
    main(sys.argv[1], sys.argv[2])
