import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_proof import FREE_OUTPUTS  # noqa: E402

# RESET
# Both copies start from the same power-up and hold their resets low for the first steps of the
# global clock. After that every input, resets included, is free, and each output is compared.
RESET_STEPS = 2


def ports(design, module):
    if module not in design["modules"]:
        sys.exit(f"no module {module}")
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def invariant_lines(invariants, probes, unit_ports):
    """The instance of the invariants on each copy's probes."""
    module = invariants["modules"].get("invariants")
    if module is None:
        sys.exit("no module invariants")
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        side, _, probe = name.partition("__")
        if side in probes and probe:
            have = probes[side].get("probe__" + probe)
            if have is None:
                sys.exit(f"invariants port {name}: no probe in the {side} copy")
            if have != width:
                sys.exit(f"invariants port {name} has {width} bits, the probe {have}")
            connections.append(f"    .{name}({side}_probe__{probe})")
        elif name == "settled":
            connections.append("    .settled(settled)")
        elif unit_ports.get(name, ("", 0)) == ("input", width):
            connections.append(f"    .{escaped(name)}({escaped(name)})")
        else:
            sys.exit(f"invariants port {name} is no probe, no input of the unit and not settled")
    return ["", "  invariants u_invariants (", ",\n".join(connections), "  );"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON of the modules gold and gate")
    parser.add_argument("unit")
    parser.add_argument("resets", help="reset inputs, low active, separated by commas")
    parser.add_argument("output")
    parser.add_argument("--free", help="JSON of a group's free outputs, in place of the unit's own")
    parser.add_argument("--invariants", help="JSON of the invariants module, whose probes the copies expose")
    args = parser.parse_args()
    design = json.load(open(args.design))
    gold, gate = ports(design, "gold"), ports(design, "gate")
    probes = {side: {name: width for name, (direction, width) in copy.items() if name.startswith("probe__")}
              for side, copy in (("gold", gold), ("gate", gate))}
    for copy in (gold, gate):
        for name in [name for name in copy if name.startswith("probe__")]:
            del copy[name]
    resets = args.resets.split(",")
    for name in set(gold) ^ set(gate):
        if name != "scan_en" or name in gold:
            sys.exit(f"port {name} is in one copy only")
    for name in set(gold) & set(gate):
        if gold[name] != gate[name]:
            sys.exit(f"port {name} differs between the copies")
    for name in resets:
        if gold.get(name, ("", 0))[0] != "input":
            sys.exit(f"no reset input {name}")
    free = json.load(open(args.free)) if args.free else FREE_OUTPUTS.get(args.unit, {})

    inputs = sorted(name for name, (direction, _) in gold.items() if direction == "input")
    outputs = sorted(name for name, (direction, _) in gold.items() if direction == "output")
    lines = ["module proof_top ("]
    lines += [f"  input [{gold[name][1] - 1}:0] {escaped('free_' + name if name in resets else name)}," for name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  reg [1:0] steps = 2'd0;", "  always @($global_clock) if (steps != 2'd3) steps <= steps + 2'd1;",
              f"  wire settled = steps >= 2'd{RESET_STEPS};", ""]
    for name in resets:
        lines.append(f"  wire {escaped(name)} = settled & {escaped('free_' + name)};")
    for name in outputs:
        for side in ("gold", "gate"):
            lines.append(f"  wire [{gold[name][1] - 1}:0] {escaped(side + '_' + name)};")
    for side in ("gold", "gate"):
        for name, width in sorted(probes[side].items()):
            lines.append(f"  wire [{width - 1}:0] {side}_{name};")
    for side, module in (("gold", gold), ("gate", gate)):
        connections = [f"    .{escaped(name)}({escaped(name)})" for name in inputs]
        if side == "gate" and "scan_en" in gate and "scan_en" not in gold:
            connections.append("    .scan_en(1'b0)")
        connections += [f"    .{escaped(name)}({escaped(side + '_' + name)})" for name in outputs]
        connections += [f"    .{name}({side}_{name})" for name in sorted(probes[side])]
        lines += ["", f"  {side} u_{side} (", ",\n".join(connections), "  );"]
    if args.invariants:
        lines += invariant_lines(json.load(open(args.invariants)), probes, gold)
    lines += ["", "  always @* if (settled) begin"]
    for name in outputs:
        gold_value, gate_value = escaped("gold_" + name), escaped("gate_" + name)
        if name in free:
            condition = free[name].replace("&", "&&")
            gold_condition = " ".join(escaped("gold_" + word) if word.isidentifier() else word
                                      for word in condition.split())
            gate_condition = " ".join(escaped("gate_" + word) if word.isidentifier() else word
                                      for word in condition.split())
            lines.append(f"    assert (({gold_condition}) == ({gate_condition}));")
            lines.append(f"    if ({gold_condition}) assert ({gold_value} == {gate_value});")
        else:
            lines.append(f"    assert ({gold_value} == {gate_value});")
    lines += ["  end", "", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
