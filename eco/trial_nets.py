#!/usr/bin/env python3
"""Finds by function the nets that the trial's metal change joins, in a flat gate netlist."""
import argparse
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
RECEIVER = "u_core/u_host_link/u_receiver/"
DEPTH = 10


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell, pin = found.group(1), None
            functions[cell] = {}
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            functions[cell][pin] = found.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for cell, name, body in re.findall(pattern, text, flags=re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--check", help="connection list whose existing nets must be the ones found")
arguments = parser.parse_args()

functions = read_functions(LIBERTY)
instances = read_netlist(arguments.netlist)
drivers = {}
loads = {}
for name, (cell, pins) in instances.items():
    outputs = functions.get(cell, {})
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs or pin in ("Q", "Q_N", "L_HI", "L_LO", "p2c"):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def register_output(register):
    names = [name for name in instances
             if (name == register or name.startswith(register + "$")) and "Q" in instances[name][1]]
    if len(names) != 1:
        sys.exit(f"register {register}: {len(names)} instances")
    return instances[names[0]][1]["Q"]


# TRUTH TABLES
# Each leaf is a register output with its own column pattern, and a net's table is computed through
# combinational cells only, so a match is the net's exact function of those registers.
def tables_for(leaves):
    count = len(leaves)
    full = (1 << (1 << count)) - 1
    columns = {}
    for index, net in enumerate(leaves):
        value = 0
        for row in range(1 << count):
            if row >> index & 1:
                value |= 1 << row
        columns[net] = value
    memo = {}
    failed = {}

    # A net that failed within some depth fails within any smaller one, and only that is kept, so
    # the order in which nets are tried cannot change a result.
    def evaluate(net, depth):
        if net in columns:
            return columns[net]
        if net in memo:
            return memo[net]
        if failed.get(net, -1) >= depth:
            return None
        failed[net] = depth
        driver = drivers.get(net)
        if driver is None or depth == 0:
            return None
        cell, pins = instances[driver[0]]
        expression = functions.get(cell, {}).get(driver[1])
        if expression is None or expression in ("IQ", "IQN"):
            return None
        values = {}
        for pin in set(re.findall(r"[A-Za-z_]\w*", expression)):
            value = evaluate(pins.get(pin, ""), depth - 1)
            if value is None:
                return None
            values[pin] = value
        del failed[net]
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(python, {}, values) & full
        return memo[net]

    return columns, full, evaluate


def nets_near(leaves):
    found = set()
    frontier = set(leaves)
    for _ in range(DEPTH):
        following = set()
        for net in frontier:
            for name, _ in loads.get(net, []):
                cell, pins = instances[name]
                for pin, output in pins.items():
                    if pin in functions.get(cell, {}) and functions[cell][pin] not in ("IQ", "IQN"):
                        following.add(output)
        following -= found
        found |= following
        frontier = following
    return found


def find(label, leaves, target):
    columns, full, evaluate = tables_for(leaves)
    matches = []
    for net in nets_near(leaves):
        table = evaluate(net, DEPTH)
        if table is not None and table == target(columns) & full:
            matches.append((len(loads.get(net, [])), net))
    if not matches:
        sys.exit(f"{label}: no net has the function")
    return [net for _, net in sorted(matches)]


# FUNCTIONS
address = [register_output(f"{RECEIVER}address[{bit}]") for bit in range(6)]


def address_is(value):
    def table(columns):
        result = -1
        for bit, net in enumerate(address):
            result &= columns[net] if value >> bit & 1 else ~columns[net]
        return result
    return table


write_valid = register_output(f"{RECEIVER}write_valid")
write_data_2 = register_output(f"{RECEIVER}write_data[2]")
record_valid = register_output("u_core/u_estimator/record_valid")
record_ready = register_output("u_core/u_host_link/u_transmitter/record_ready")

found = {
    "flag_clear_n": find("flag_clear_n", address + [write_valid, write_data_2],
                         lambda c: ~(address_is(1)(c) & c[write_valid] & c[write_data_2])),
    "record_take": find("record_take", [record_valid, record_ready],
                        lambda c: c[record_valid] & c[record_ready]),
    "status_select": find("status_select", address, address_is(2)),
}

# BUFFER TREES
# Synthesis and the layout's repair drive a wide enable through buffers and inverters, and a net's
# inverse can sit anywhere in that tree. Every net of the tree is found from its root, with its
# polarity, and the nets of the opposite polarity are the inverted copies.
def follower(cell):
    outputs = [(pin, re.sub(r"[()\s]", "", expression)) for pin, expression in functions.get(cell, {}).items()]
    outputs = [(pin, expression) for pin, expression in outputs if expression in ("A", "!A")]
    return (outputs[0][0], outputs[0][1] == "!A") if len(outputs) == 1 else None


def inverted_copies(net):
    polarity = False
    while net in drivers and follower(instances[drivers[net][0]][0]):
        polarity ^= follower(instances[drivers[net][0]][0])[1]
        net = instances[drivers[net][0]][1]["A"]
    tree = {net: False}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if pin == "A" and follower(cell) and pins.get(follower(cell)[0]) not in tree:
                output = pins[follower(cell)[0]]
                tree[output] = tree[current] ^ follower(cell)[1]
                frontier.append(output)
    return [net for _, net in sorted((len(loads.get(net, [])), net)
                                     for net, inverted in tree.items() if inverted != polarity)]


# REPLY BIT 6
# The held reply register loads through a two-way AND-OR of the accept term and the read mux. The
# mux output is the one input of that gate that is neither the register itself nor shared with the
# other 31 bits.
held = [name for name in instances
        if name.startswith("u_core/u_host_link/u_transmitter/reply_value_held[6]") and "Q" in instances[name][1]]
if len(held) != 1:
    sys.exit(f"reply_value_held[6]: {len(held)} instances")
held_cell, held_pins = instances[held[0]]
net = held_pins["D"]
path = []
while net in drivers and len(path) < 4:
    name, _ = drivers[net]
    path.append(name)
    cell, pins = instances[name]
    if cell.startswith("sg13g2_inv") or cell.startswith("sg13g2_buf"):
        net = pins["A"]
        continue
    inputs = [(pin, other) for pin, other in pins.items() if pin in ("A1", "A2", "B1", "B2")]
    candidates = [(pin, other) for pin, other in inputs
                  if other != held_pins["Q"] and len(loads.get(other, [])) == 1]
    if not cell.startswith("sg13g2_a22oi") or len(candidates) != 1:
        sys.exit(f"reply bit 6: unexpected gate {name} ({cell}) before {held[0]}")
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}[candidates[0][0]]
    if len(path) < 2 or not instances[path[-2]][0].startswith("sg13g2_inv"):
        sys.exit(f"reply bit 6: no inverter between {name} and {held[0]}")
    found["reply_mux_6"] = [candidates[0][1]]
    found["reply_load"] = [pins[partner]]
    found["reply_load_n"] = inverted_copies(pins[partner])
    if not found["reply_load_n"]:
        sys.exit(f"reply bit 6: the load enable {pins[partner]} has no inverted copy")
    found["reply_gate_6"] = [net]
    found["reply_inverter_6"] = [f"{path[-2]}/A"]
    break
else:
    sys.exit("reply bit 6: no AND-OR gate before the held register")

# REVISION
for bit in range(4):
    for level, pin in (("high", "L_HI"), ("low", "L_LO")):
        name = f"u_core/u_revision_id/u_bit_{bit}_{level}"
        if name not in instances:
            sys.exit(f"{name} is not in the netlist")
        found[f"revision_{bit}_{level}"] = [instances[name][1][pin]]

for label, nets in found.items():
    print(f"{label:16} {' '.join(nets)}")

# CHECK
# Every existing net that the connection list names must be a net found for its role here. A layout
# patch is read as the same list: its first spare cluster is A and its second B, and its revision
# statement stands for the revision nets, which the layout stage swaps itself.
SPARE_CELLS = {"a21oi": "a21oi_2", "inv": "inv_2", "nor2": "nor2_2", "mux2": "mux2_2", "nand2": "nand2_2",
               "xor2": "xor2_1", "buf": "buf_4", "flop": "sdfrbp_1"}
REVISION = 2


def connections(path):
    clusters = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "revision":
            yield "revision", words[1]
        elif words[0] == "move" and len(words) == 3:
            yield words[2], words[1]
        elif words[0] == "net" and len(words) > 2:
            for pin in words[2:]:
                found = re.fullmatch(r"spare_(\d+)_(\w+)/(\w+)", pin)
                if not found or found.group(2) not in SPARE_CELLS:
                    yield words[1], pin
                    continue
                if found.group(1) not in clusters:
                    clusters.append(found.group(1))
                letter = "ABC"[min(clusters.index(found.group(1)), 2)]
                yield words[1], f"{letter}:{SPARE_CELLS[found.group(2)]}/{found.group(3)}"
        elif len(words) == 2:
            yield words[0], words[1]


if arguments.check:
    roles = {
        "A:a21oi_2/A1": "flag_clear_n",
        "A:a21oi_2/B1": "record_take",
        "B:nor2_2/A": "reply_load_n",
        "B:inv_2/A": "status_select",
        "B:mux2_2/A0": "reply_gate_6",
        "u_core/u_revision_id/u_bit_0_high/L_HI": "revision_0_low",
        "u_core/u_revision_id/u_bit_0_low/L_LO": "revision_0_high",
        "u_core/u_revision_id/u_bit_1_high/L_HI": "revision_1_low",
        "u_core/u_revision_id/u_bit_1_low/L_LO": "revision_1_high",
    }
    errors = 0
    seen = set()
    for net, target in connections(arguments.check):
        target = target.lstrip("\\")
        if net == "revision":
            if target != str(REVISION):
                print(f"revision {target}, not {REVISION}")
                errors += 1
            seen |= {pin for pin in roles if pin.startswith("u_core/u_revision_id/")}
            continue
        if target == found["reply_inverter_6"][0]:
            if net != "eco_reply_next_6_n":
                print(f"{target} takes {net}, not the read-back mux's output")
                errors += 1
            seen.add(target)
            continue
        if target in roles:
            seen.add(target)
            if net not in found[roles[target]]:
                print(f"{target} takes {net}, which is not {roles[target]} here ({' '.join(found[roles[target]])})")
                errors += 1
    for target in sorted((set(roles) | set(found["reply_inverter_6"])) - seen):
        print(f"{target} is not in {arguments.check}")
        errors += 1
    sys.exit(1 if errors else 0)
