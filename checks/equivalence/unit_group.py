import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_proof import FREE_OUTPUTS, ports_of  # noqa: E402

# GROUP
# A group holds instances of callanish_core with the core's connections between them. Each other net
# that a member reaches is a port of the group, named after the net, an output where a member drives
# it. A member's unconnected output stays open.


def instance_block(core, module, name):
    block = re.search(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?{name}\s*\((.*?)\n\s*\);", core, flags=re.S | re.M)
    if not block:
        sys.exit(f"no instance {name} of {module} in the core")
    connections = {}
    for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", block.group(1)):
        connections[port] = net.strip()
    return connections


def port_name(net):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
    if not match:
        sys.exit(f"net {net!r} is no name or bit of a name")
    return match.group(1) + (f"_{match.group(2)}" if match.group(2) else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder of the copy's sources")
    parser.add_argument("group")
    parser.add_argument("members", nargs="+", help="module:instance")
    parser.add_argument("--output", required=True)
    parser.add_argument("--free", required=True, help="JSON of the group's free outputs and their conditions")
    args = parser.parse_args()
    core = open(os.path.join(args.rtl, "callanish_core.sv")).read()

    members = []
    driven = {}
    for member in args.members:
        module, name = member.split(":")
        ports = {port: (direction, width) for direction, width, port in
                 ports_of(open(os.path.join(args.rtl, f"{module}.sv")).read(), module)}
        connections = instance_block(core, module, name)
        members.append((module, name, ports, connections))
        for port, net in connections.items():
            if port not in ports:
                sys.exit(f"{name}: no port {port}")
            if net and ports[port][0] == "output":
                driven[net] = (ports[port][1], module, port)

    group_ports = {}
    for module, name, ports, connections in members:
        for port, net in connections.items():
            if not net:
                continue
            direction, width = ports[port]
            kind = "output" if net in driven else "input"
            group_ports.setdefault(port_name(net), (kind, width, net))

    free = {}
    for module, name, ports, connections in members:
        for port, condition in FREE_OUTPUTS.get(module, {}).items():
            if connections.get(port):
                translated = re.sub(r"\w+", lambda word: port_name(connections[word.group(0)]), condition)
                free[port_name(connections[port])] = translated

    lines = [f"module {args.group} ("]
    lines += [f"  {kind} logic {width + ' ' if width else ''}{port}," for port, (kind, width, _) in group_ports.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for module, name, ports, connections in members:
        lines.append(f"  {module} {name} (")
        lines.append(",\n".join(f"    .{port} ({port_name(net) if net else ''})" for port, net in connections.items()))
        lines += ["  );", ""]
    lines += ["endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write(f"// Proof group {args.group}, written by checks/equivalence/unit_group.py.\n")
        handle.write("\n".join(lines))
    json.dump(free, open(args.free, "w"), indent=1)


if __name__ == "__main__":
    main()
