import re

from netlist import CheckError

CHAINS = 8
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*$")
SCAN_OUT = re.compile(r"(^|/)u_scan_out_buf_(\d+)$")


def kind_of(cell):
    if SCAN_FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    return "other"


def clock_pin(cell):
    return "CLK" if kind_of(cell) == "flop" else "GATE_N" if cell.startswith("sg13g2_dll") else "GATE"


def clock_root(netlist, instance):
    """The pin that drives a register's clock, looking back through the tree's buffers and inverters.

    The tree builder may use inverter pairs. An odd count turns the clock over, and the root then
    carries a mark, so that it differs from the tree that the timer reports."""
    cell, pins = netlist.instances[instance]
    net = pins.get(clock_pin(cell))
    inversions = 0
    for _ in range(64):
        if net is None:
            return "unconnected"
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        source, pin = driver
        if source is None:
            root = pin
            break
        source_cell, source_pins = netlist.instances[source]
        kind = kind_of(source_cell)
        if kind not in ("buffer", "inverter") or SCAN_OUT.search(source):
            root = f"{source}/{pin}"
            break
        inversions += kind == "inverter"
        net = source_pins.get("A")
    else:
        raise CheckError(f"clock of {instance} passes more than 64 buffers and inverters")
    return root if inversions % 2 == 0 else f"{root} inverted"


def scan_loads(netlist, net, parity, visited):
    """Chain stages fed by a net, through buffers and inverters that repair may have added."""
    found = []
    if net is None or net in visited:
        return found
    visited.add(net)
    for instance, pin in netlist.loads.get(net, []):
        if instance is None:
            continue
        cell, pins = netlist.instances[instance]
        kind = kind_of(cell)
        if SCAN_OUT.search(instance) and pin == "A":
            found.append(("out", instance, parity))
        elif kind == "flop" and pin == "SCD":
            found.append(("flop", instance, parity))
        elif kind == "latch" and pin == "D":
            found.append(("latch", instance, parity))
        elif kind == "buffer" and pin == "A":
            found += scan_loads(netlist, pins.get("X"), parity, visited)
        elif kind == "inverter" and pin == "A":
            found += scan_loads(netlist, pins.get("Y"), parity ^ 1, visited)
    return found


def scan_in_net(netlist, chain):
    name = f"u_pad_adc_data_{chain}"
    if name not in netlist.instances:
        raise CheckError(f"no pad {name}")
    net = netlist.net_of(name, "p2c")
    if net is None:
        raise CheckError(f"{name}/p2c drives no net")
    return net


def trace_chain(netlist, chain):
    """Stages from adc_data[chain] to a scan-out buffer: (kind, instance, parity, clock root)."""
    stages = []
    seen = set()
    sources = [(scan_in_net(netlist, chain), 0)]
    while True:
        found = []
        visited = set()
        for net, parity in sources:
            found += scan_loads(netlist, net, parity, visited)
        if not found:
            last = stages[-1][1] if stages else f"adc_data[{chain}]"
            raise CheckError(f"chain {chain} is broken after {last} ({len(stages)} stages): no scan input follows")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
            raise CheckError(f"chain {chain} forks after stage {len(stages)}: {names}")
        kind, instance, parity = found[0]
        if kind == "out":
            number = int(SCAN_OUT.search(instance).group(2))
            if number != chain:
                raise CheckError(f"chain {chain} ends on u_scan_out_buf_{number}")
            return stages, parity
        if instance in seen:
            raise CheckError(f"chain {chain} loops back to {instance}")
        seen.add(instance)
        stages.append((kind, instance, parity, clock_root(netlist, instance)))
        pins = netlist.instances[instance][1]
        sources = [(pins.get("Q"), parity)]
        if kind == "flop":
            sources.append((pins.get("Q_N"), parity ^ 1))


def trace_all(netlist):
    return [trace_chain(netlist, chain) for chain in range(CHAINS)]


def flop_count(stages):
    return sum(1 for stage in stages if stage[0] == "flop")
