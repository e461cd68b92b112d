import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, fail, read_file, read_lef_cells, read_verilog  # noqa: E402

ROUNDING_MW = 0.01
LATCH = re.compile(r"^sg13g2_dl[lh]\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")

# UNITS
# Each instance name is tried against these in order. SRAM wrappers are listed one by one.
WRAPPERS = ["bank_a0", "bank_a1", "bank_a2", "bank_a3", "bank_b0", "bank_b1", "bank_b2", "bank_b3",
            "input0", "input1", "twiddle", "window", "capture"]
UNITS = [
    ("resampler", [r"u_core/u_resampler/"]),
    ("fft_engine", [r"u_core/u_fft_engine/"]),
    ("estimator", [r"u_core/u_estimator/"]),
] + [(f"wrapper {name}", [rf"u_core/u_{name}/"]) for name in WRAPPERS] + [
    ("marker_detector", [r"u_core/u_marker_detector/"]),
    ("host_link", [r"u_core/u_host_link/"]),
    ("mbist", [r"u_core/u_mbist/"]),
    ("capture", [r"u_core/u_adc_capture/", r"u_core/u_capture_reader/"]),
    ("jtag", [r"u_core/u_jtag_tap/"]),
    ("clock_reset", [r"u_core/u_clock_reset/"]),
    ("others", [r"u_core/u_revision_id/", r"u_core/[^/]+$", r"spare_\d+_flop$", r"scan_lockup_\d+_\d+$",
                r"u_pad_\w+$"]),
]
UNIT_PATTERNS = [(unit, re.compile("^(?:" + "|".join(patterns) + ")")) for unit, patterns in UNITS]
ROWS = [unit for unit, _ in UNITS]

# Sign-off's power groups, in the order of its report
GROUPS = [("sequential", "registers", "sequential_power_mw"),
          ("clock", "clock tree", "clock_power_mw"),
          ("macro", "SRAMs", "macro_power_mw"),
          ("pad", "pads", "pad_power_mw"),
          ("combinational", "other logic", "combinational_power_mw")]


def unit_of(instance):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(instance):
            return unit
    return None


# READERS
def read_instances(path):
    lines = read_file(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise CheckError(f"{path}: first line is not the header '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line[:100]}'")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, abs(watts[3])) + 1e-15:
            raise CheckError(f"{path}:{number}: {fields[0]} has parts that do not add up to its total")
        instances[fields[0]] = (fields[1], watts[3])
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


def read_clock_groups(path):
    groups = {}
    clocks = {}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("sequential", "clock"):
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = float(words[2]) * 1e9
        elif line != "SCRIPT FINISHED":
            raise CheckError(f"{path}:{number}: cannot read '{line[:100]}'")
    if "SCRIPT FINISHED" not in read_file(path):
        raise CheckError(f"{path}: the run did not finish")
    return groups, clocks


def read_master_kinds(path):
    """Instance: LEF class of its master, from sign-off's survey of the layout."""
    kinds = {}
    masters = {}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) >= 3:
            masters[fields[1]] = fields[2]
        elif fields[0] == "instance" and len(fields) >= 3:
            if fields[2] not in masters:
                raise CheckError(f"{path}:{number}: instance {fields[1]} of unlisted master {fields[2]}")
            kinds[fields[1].replace("\\", "")] = masters[fields[2]]
        elif fields[0] not in ("block", "layer", "row", "term", "net", "port", "pin", "wire"):
            raise CheckError(f"{path}:{number}: cannot read '{line[:100]}'")
    if not kinds:
        raise CheckError(f"{path}: no instances")
    return kinds


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin (instance.pin, hierarchy joined by dots): toggles per second."""
    rates = {}
    lines = read_file(path).splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match[1])
            try:
                rates[name] = float(match[2])
                float(match[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line[:100]}'")
            continue
        # The closing loop that applies the rates to pins and ports
        if line.startswith("foreach {objects setter}"):
            while number < len(lines) and lines[number] != "}":
                number += 1
            number += 1
            continue
        raise CheckError(f"{path}:{number}: cannot read '{line[:100]}'")
    if not rates:
        raise CheckError(f"{path}: no activity")
    return rates


# CLOCK TREE
def tree_sinks(netlist, cells, clock_cells):
    """Clock cell: Counter of the units of the sinks below it, through further clock cells."""
    below = {}

    def visit(instance, path):
        if instance in below:
            return below[instance]
        if instance in path:
            raise CheckError(f"clock tree loops through {instance}")
        path.add(instance)
        counts = Counter()
        cell, pins = netlist.instances[instance]
        for pin, net in pins.items():
            if pin not in cells[cell].outputs:
                continue
            for load, _ in netlist.loads.get(net, []):
                if load is None:
                    counts["others"] += 1
                elif load in clock_cells:
                    counts += visit(load, path)
                else:
                    unit = unit_of(load)
                    if unit is None:
                        raise CheckError(f"clock sink {load} ({netlist.instances[load][0]}) is in no unit")
                    counts[unit] += 1
        path.discard(instance)
        below[instance] = counts
        return counts

    for instance in clock_cells:
        if instance not in netlist.instances:
            raise CheckError(f"clock cell {instance} is not in the netlist")
        visit(instance, set())
    return below


def gated_sinks(netlist, cells, clock_cells, gates):
    """Register behind a clock gate: that gate, through the tree's buffers below it."""
    owner = {}
    for gate in gates:
        stack = [gate]
        seen = set()
        while stack:
            instance = stack.pop()
            if instance in seen:
                continue
            seen.add(instance)
            cell, pins = netlist.instances[instance]
            for pin, net in pins.items():
                if pin not in cells[cell].outputs:
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load is None:
                        continue
                    if load in clock_cells:
                        stack.append(load)
                    else:
                        owner[load] = gate
    return owner


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, (value, width) in enumerate(zip(row, widths)):
            cells.append(str(value).ljust(width) if column == 0 else str(value).rjust(width))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(value):
    return f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", default="build/signoff-rec125", help="sign-off run folder")
    parser.add_argument("--period-ns", type=float, default=8.0, help="clk_core period of the run")
    parser.add_argument("--netlist", help="flat netlist of the layout, by default the run's frozen/final.v")
    parser.add_argument("--output", help="write the table here instead of to stdout")
    args = parser.parse_args()

    run = args.run.rstrip("/")
    try:
        report_text = read_file(os.path.join(run, "report.json"))
        try:
            figures = json.loads(report_text)["figures"]
        except (ValueError, KeyError):
            raise CheckError(f"{run}/report.json holds no figures")
        instances = read_instances(os.path.join(run, "power/instances.tsv"))
        signoff_groups, _ = read_clock_groups(os.path.join(run, "power/clocks.log"))
        kinds = read_master_kinds(os.path.join(run, "placement/survey.tsv"))
        rates = read_activity(os.path.join(run, "activity/activity.tcl"))
        cells = read_lef_cells()
        netlist = read_verilog(args.netlist or os.path.join(run, "frozen/final.v"), cells)
    except CheckError as error:
        fail(str(error))

    errors = []

    # CLOCK FREQUENCY
    frequency = 1e3 / args.period_ns
    core_rate = rates.get("clk_core")
    if core_rate is None:
        fail("the activity has no entry for clk_core")
    if abs(core_rate / 2e6 - frequency) > 1e-3 * frequency:
        fail(f"clk_core toggles {core_rate:.6g} times a second, not twice per {args.period_ns} ns period")
    if abs(figures.get("period_clk_core_ns", 0) - args.period_ns) > 1e-6:
        fail(f"the run signs clk_core off at {figures.get('period_clk_core_ns')} ns, not {args.period_ns} ns")

    # SIGN-OFF GROUPS
    # As sign-off takes them: registers, overridden by cells that drive a clock, overridden by macros and pads
    if set(instances) != set(kinds):
        missing = sorted(set(kinds) ^ set(instances))
        fail(f"the power table and the layout survey list different instances, e.g. {missing[0]}")
    group_of = {}
    for instance, (cell, _) in instances.items():
        kind = kinds[instance]
        if kind == "BLOCK":
            group_of[instance] = "macro"
        elif kind.startswith("PAD"):
            group_of[instance] = "pad"
        elif kind.startswith("CORE") or kind == "COVER":
            group_of[instance] = signoff_groups.get(instance, "combinational")
        else:
            errors.append(f"{instance} ({cell}, {kind}) is in no power group")
    totals = defaultdict(float)
    for instance, group in group_of.items():
        totals[group] += instances[instance][1]

    # REGISTERS
    # A gated register's share counts the cycles of the clock ahead of its gate, so a closed gate
    # lowers it as it lowers the register's power.
    clock_cells = [instance for instance, group in group_of.items() if group == "clock"]
    gates = [instance for instance in clock_cells if CLOCK_GATE.match(instances[instance][0])]
    try:
        gate_of = gated_sinks(netlist, cells, set(clock_cells), gates)
    except KeyError as error:
        fail(f"clock gate {error} is not in the netlist")
    registers = defaultdict(list)
    for instance, group in group_of.items():
        if group != "sequential":
            continue
        cell = instances[instance][0]
        unit = unit_of(instance)
        if unit is None:
            errors.append(f"register {instance} ({cell}) is in no unit")
            continue
        dotted = instance.replace("/", ".")
        clock_pin = ("GATE_N" if cell.startswith("sg13g2_dll") else "GATE") if LATCH.match(cell) else "CLK"
        output = next((rates[f"{dotted}.{pin}"] for pin in ("Q", "Q_N") if f"{dotted}.{pin}" in rates), None)
        clock = rates.get(f"{dotted}.{clock_pin}")
        if instance in gate_of:
            clock = rates.get(f"{gate_of[instance].replace('/', '.')}.CLK")
        if output is None or clock is None:
            errors.append(f"register {instance} has no activity on its output or clock pin")
            continue
        registers[unit].append((instance, instances[instance][1], 2 * output / clock if clock else 0.0,
                                abs(clock - core_rate) > 1e-3 * core_rate))

    # CLOCK TREE
    try:
        below = tree_sinks(netlist, cells, set(clock_cells))
    except CheckError as error:
        fail(str(error))
    tree = defaultdict(float)
    leaf_watts = 0.0
    for instance in clock_cells:
        counts = below[instance]
        watts = instances[instance][1]
        if not counts:
            errors.append(f"clock cell {instance} drives no sink")
            continue
        cell, pins = netlist.instances[instance]
        direct = any(load is not None and load not in below
                     for pin, net in pins.items() if pin in cells[cell].outputs
                     for load, _ in netlist.loads.get(net, []))
        leaf_watts += watts if direct else 0.0
        total = sum(counts.values())
        for unit, count in counts.items():
            tree[unit] += watts * count / total
    gates = sorted((instance, instances[instance][0]) for instance in clock_cells
                   if CLOCK_GATE.match(instances[instance][0]))

    if errors:
        for error in errors[:20]:
            print(f"FAIL: {error}")
        fail(f"{len(errors)} instance{'s' * (len(errors) != 1)} could not be placed in the table")

    # TOTALS AGAINST SIGN-OFF
    checks = []
    for group, _, figure in GROUPS:
        if figure not in figures:
            fail(f"report.json has no {figure}")
        checks.append((figure, totals[group] * 1e3, figures[figure]))
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    checks.append(("power_mw", sum(totals.values()) * 1e3, figures["power_mw"]))
    mismatches = [f"{name}: {summed:.3f} mW summed, {stated:.3f} mW in report.json"
                  for name, summed, stated in checks if abs(summed - stated) > ROUNDING_MW / 2]
    if mismatches:
        fail("totals do not add up; " + "; ".join(mismatches))

    # UNIT ROWS
    def row(name, members, tree_watts):
        loads = [load for _, _, load, _ in members]
        return [name, f"{len(members):,}", mw(sum(watts for _, watts, _, _ in members)), mw(tree_watts),
                share(sum(loads) / len(loads)) if loads else "", share(max(loads)) if loads else "",
                f"{sum(1 for load in loads if load == 0):,}", f"{sum(1 for *_, other in members if other):,}"]

    header = ["unit", "registers", "register mW", "clock tree mW", "mean load share", "largest load share",
              "never load", "other clock"]
    unit_rows = []
    for unit in ROWS:
        if unit == "wrapper bank_a0":
            wrapped = [member for name in WRAPPERS for member in registers[f"wrapper {name}"]]
            unit_rows.append(row("13 SRAM wrappers", wrapped, sum(tree[f"wrapper {name}"] for name in WRAPPERS)))
        unit_rows.append(row(unit.replace("wrapper ", "u_") if unit.startswith("wrapper") else unit,
                             registers[unit], tree[unit]))
    all_registers = [member for unit in ROWS for member in registers[unit]]
    unit_rows.append(row("chip", all_registers, sum(tree.values())))

    group_rows = [[label, mw(totals[group]), f"{figures[figure]:.2f}"] for group, label, figure in GROUPS]
    group_rows.append(["total", mw(sum(totals.values())), f"{figures['power_mw']:.2f}"])

    spares = sum(1 for name, *_ in registers["others"] if name.startswith("spare_"))
    lockups = sum(1 for name, *_ in registers["others"] if name.startswith("scan_lockup_"))
    text = f""".. Generated by checks/power_table.py from {run}; rerun it rather than edit this file.

Register and clock tree power by unit
=====================================

The figures are sign-off's per-instance power in the run ``{run}``, on the workload run
({figures.get("workload_ns", 0):,.0f} ns) with clk_core at {args.period_ns:g} ns, summed over each unit's hierarchy names.

Registers
---------

{rst_table(header, unit_rows)}

- Registers are the flops and latches that sign-off counts as sequential. Clock gates and the tree's
  buffers, inverters and muxes are clock tree power.
- The clock tree power of a unit is each tree cell's power shared out by the number of sinks below
  it that lie in the unit. The cells that drive sinks directly take {mw(leaf_watts)} mW of the
  {mw(totals["clock"])} mW, and the rest is the trunk above them.
- A register's load share is the toggle rate of its output divided by the frequency of its own
  clock, taken ahead of its clock gate if it has one, which is clk_core for all registers but those
  counted under "other clock". It is the share of
  cycles in which the register loads a new value. The mean is taken over the unit's registers, and the
  largest is one register's share, a lower bound on the unit's share.
- The share of cycles in which any register of a unit loads a new value is not derivable from
  per-net rates, since they do not say which registers change in the same cycle. It lies between the
  largest share and the sum of the shares, and only a simulation can give it.
- The rows u_bank_a0 to u_capture are the 13 wrappers one by one. The SRAM macros themselves are
  under SRAMs below.
- "others" holds {spares} spare flops, {lockups} scan lockup latches and {len(registers["others"]) - spares - lockups} registers of the core's top level.
- The chip has {len(gates)} clock gate{"s" if len(gates) != 1 else ""}: {", ".join(f"{name} ({cell})" for name, cell in gates) or "none"}.

Groups
------

{rst_table(["group", "summed mW", "report.json mW"], group_rows)}

We group the cells as sign-off does. Cells that drive a clock are clock tree, the other flops and
latches are registers, and the SRAM macros and pad cells form their own groups whatever they drive.
The sums agree with sign-off's report within {ROUNDING_MW} mW.
"""
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"PASS: power table of {run}, {sum(totals.values()) * 1e3:.2f} mW, totals as in report.json"
          + (f", written to {args.output}" if args.output else ""), file=sys.stdout if args.output else sys.stderr)


if __name__ == "__main__":
    main()
