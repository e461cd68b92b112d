#!/usr/bin/env python3
"""Applies a metal-ECO connection list to a synthesized netlist that has no spare cells yet."""
import re
import sys

# SPARE CLUSTERS
# A cluster as the layout places it: gate inputs on the cluster's tie-low cell, outputs open, and the
# flop on the core clock and reset with its data and scan pins tied low.
CLUSTER = {
    "inv_2": {"A": "low", "Y": None},
    "nand2_2": {"A": "low", "B": "low", "Y": None},
    "nor2_2": {"A": "low", "B": "low", "Y": None},
    "a21oi_2": {"A1": "low", "A2": "low", "B1": "low", "Y": None},
    "mux2_2": {"A0": "low", "A1": "low", "S": "low", "X": None},
    "xor2_1": {"A": "low", "B": "low", "X": None},
    "buf_4": {"A": "low", "X": None},
    "sdfrbp_1": {"CLK": "clock", "D": "low", "RESET_B": "reset", "SCD": "low", "SCE": "low", "Q": None, "Q_N": None},
}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}

netlist_path, changes_path, clock_pin, reset_pin, out_path = sys.argv[1:6]
# The synthesis banner goes, since the equivalence script reads a netlist that starts at its module.
text = re.sub(r"\A\s*/\*.*?\*/\s*", "", open(netlist_path).read(), flags=re.S)


def net_at(instance_pin):
    instance, pin = instance_pin.rsplit("/", 1)
    header = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"instance {instance} is not in {netlist_path}")
    found = re.search(r"\." + pin + r"\(\s*([^()\s]+)\s*\)", text[header.end():text.index(");", header.end())])
    if not found:
        sys.exit(f"{instance_pin} is not connected")
    return found.group(1)


# The spare flops take the core clock and reset from the nets that these pins drive.
clock = net_at(clock_pin)
reset = net_at(reset_pin)

changes = []
for number, line in enumerate(open(changes_path), 1):
    words = line.split()
    if not words:
        continue
    if len(words) != 2 or "/" not in words[1]:
        sys.exit(f"{changes_path}:{number}: expected NET INSTANCE/PIN")
    instance, pin = words[1].rsplit("/", 1)
    changes.append((words[0], instance, pin))

clusters = sorted({instance.split(":")[0] for _, instance, _ in changes if ":" in instance})
spares = {}
for cluster in clusters:
    for cell, pins in CLUSTER.items():
        ties = {"low": f"eco_spare_{cluster}_low", "clock": clock, "reset": reset}
        spares[f"{cluster}:{cell}"] = (cell, {pin: ties.get(kind) for pin, kind in pins.items()})

# CONNECTIONS
new_nets = set()
for net, instance, pin in changes:
    if net.startswith("eco_"):
        new_nets.add(net)
    elif not re.search(r"^\s*wire\s+(\[\d+:\d+\]\s+)?" + re.escape(net) + r"\s*;", text, re.M):
        sys.exit(f"net {net} is not in {netlist_path}")
    if instance in spares:
        cell, pins = spares[instance]
        if pin not in pins:
            sys.exit(f"{instance} has no pin {pin}")
        spares[instance][1][pin] = net
        continue
    header = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"instance {instance} is not in {netlist_path}")
    end = text.index(");", header.end())
    body, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net} )", text[header.end():end], count=1)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    text = text[:header.end()] + body + text[end:]

# CELLS AND WIRES
wires = [f"  wire {net} ;" for net in sorted(new_nets)] + [f"  wire eco_spare_{cluster}_low ;" for cluster in clusters]
first_wire = re.search(r"^  wire ", text, re.M).start()
text = text[:first_wire] + "\n".join(wires) + "\n" + text[first_wire:]
lines = [f"  sg13g2_tielo eco_spare_{cluster}_tielo ( .L_LO(eco_spare_{cluster}_low) );" for cluster in clusters]
for name, (cell, pins) in sorted(spares.items()):
    connections = ", ".join(f".{pin}({net or ''})" for pin, net in pins.items())
    lines.append(f"  sg13g2_{cell} eco_spare_{name.replace(':', '_')} ( {connections} );")
position = text.rindex("endmodule")
text = text[:position] + "\n".join(lines) + "\n" + text[position:]

# DRIVERS
# A moved output must leave its old net, so every changed net ends with exactly one driver.
for net in sorted({net for net, _, _ in changes}):
    drivers = len(re.findall(r"\.(?:" + "|".join(OUTPUTS) + r")\(" + re.escape(net) + r" ?\)", text))
    if drivers != 1:
        sys.exit(f"net {net} has {drivers} drivers")
open(out_path, "w").write(text)
print(f"{len(changes)} connections, {len(new_nets)} new nets, {len(spares)} spare cells in {len(clusters)} clusters")
