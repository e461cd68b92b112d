import argparse
import json
import re
import sys

# FREE OUTPUTS
# Outputs that the specification leaves free while a gate is off are compared only in the cycles
# that read them, and read as 0 in the others. Each maps to the condition, in the unit's own outputs,
# under which its reader takes it. A 2.1 copy without scan_en leaves that port of the wrapper open.
FREE_OUTPUTS = {
    "fft_engine": dict(
        [(f"bank_{side}{index}_write_data", f"bank_{side}{index}_enable & bank_{side}{index}_write")
         for side in "ab" for index in range(4)]
        + [("twiddle_address", "twiddle_enable")]
        + [(name, "snoop_valid") for name in
           ("snoop_bin", "snoop_real", "snoop_imag", "snoop_upper_real", "snoop_upper_imag")]),
}


def ports_of(text, unit):
    """Direction, range and name of each port of the unit, in order."""
    header = re.search(rf"^module\s+{unit}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S | re.M)
    if not header:
        sys.exit(f"no module {unit}")
    ports = []
    for line in header.group(1).split("\n"):
        line = line.split("//")[0].strip().rstrip(",")
        match = re.fullmatch(r"(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)", line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif line and not line.startswith("//"):
            sys.exit(f"{unit}: unread port line {line!r}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("source", help="the 2.2 source of the unit, whose ports the wrapper takes")
    parser.add_argument("unit_source", help="the source of the copy that this wrapper holds")
    parser.add_argument("output")
    parser.add_argument("--free", help="JSON of a group's free outputs, in place of the unit's own")
    args = parser.parse_args()
    ports = ports_of(open(args.source).read(), args.unit)
    held = {name for _, _, name in ports_of(open(args.unit_source).read(), args.unit)}
    free = json.load(open(args.free)) if args.free else FREE_OUTPUTS.get(args.unit, {})
    names = {name for _, _, name in ports}
    for output, condition in free.items():
        if output not in names or not set(re.findall(r"\w+", condition)) <= names:
            sys.exit(f"{args.unit}: free output {output} or its condition {condition} is no port")

    lines = [f"module {args.unit}_proof ("]
    lines += [f"  {direction} logic {width + ' ' if width else ''}{name}," for direction, width, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for output in free:
        width = next(width for _, width, name in ports if name == output)
        lines.append(f"  logic {width + ' ' if width else ''}unit_{output};")
    lines += ["", f"  {args.unit} u_unit ("]
    connections = []
    for _, _, name in ports:
        if name not in held:
            if name != "scan_en":
                sys.exit(f"{args.unit}: the copy lacks port {name}")
            continue
        connections.append(f"    .{name} ({'unit_' + name if name in free else name})")
    lines += [",\n".join(connections), "  );", ""]
    for output, condition in free.items():
        lines.append(f"  assign {output} = ({condition}) ? unit_{output} : '0;")
    lines += ["", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("// Proof wrapper of " + args.unit + ", written by checks/equivalence/unit_proof.py.\n")
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
