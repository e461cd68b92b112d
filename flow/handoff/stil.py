import argparse
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from handoff_sources import (SourceError, chip_ports, port_bits, read, read_chains,  # noqa: E402
                             tap_description)

SCAN_CLOCKS = ["clk_core", "adc_clk"]
TAP_CLOCK = "jtag_tck"
TAP_PINS = ["jtag_trst_n", "jtag_tck", "jtag_tms", "jtag_tdi"]
TAP_INPUTS = ["jtag_tms", "jtag_tdi"]
TAP_OUTPUT = "jtag_tdo"
HELD_INPUTS = ["sweep_sync", "jtag_trst_n"]
FREE_OUTPUTS = ["host_clk"]
SCAN_MODES = ["scan_shift", "scan_capture"]
TAP_RESET_NS = 100  # minimum low time of jtag_trst_n

# Each cycle of the table with its clocks and the keys of its figures in constraints/tester_timing.tcl
CYCLES = {
    "scan": {"clocks": SCAN_CLOCKS, "period": "scan_period", "force": "scan_force", "strobe": "scan_strobe",
             "rise": "scan_rise", "fall": "scan_fall"},
    "TAP": {"clocks": [TAP_CLOCK], "period": "tap_period", "force": "tap_force", "strobe": "tap_strobe",
            "rise": "tck_rise", "fall": "tck_fall"},
}
FIGURES = ["period", "force", "strobe", "rise", "fall"]
SPEC_HEADER = ["cycle"] + FIGURES[:3] + ["clock"] + FIGURES[3:]


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def nanoseconds(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def same(first, second):
    return abs(first - second) < 1e-6


def tclsh(arguments, script=None, variables=None):
    environment = dict(os.environ, **(variables or {}))
    try:
        result = subprocess.run(["tclsh"] + arguments, input=script, capture_output=True, text=True, timeout=60,
                                env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SourceError(f"tclsh did not run: {error}")
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        raise SourceError(f"tclsh stopped: {message[0] if message else f'exit {result.returncode}'}")
    return result.stdout


# TESTER TIMING TABLE
def tester_table(constraints):
    """Figures of the Tcl array `tester` in constraints/tester_timing.tcl, by cycle."""
    path = os.path.join(constraints, "tester_timing.tcl")
    if not os.path.isfile(path):
        raise SourceError(f"missing {path}")
    script = ('if {[catch {source $::env(TESTER_TABLE)} message]} {puts stderr $message; exit 1}\n'
              'foreach key [lsort [array names tester]] {puts "$key\\t$tester($key)"}\n')
    values = {}
    for line in tclsh([], script, {"TESTER_TABLE": path}).splitlines():
        key, value = line.split("\t")
        try:
            values[key] = float(value)
        except ValueError:
            raise SourceError(f"{path}: tester({key}) is {value!r}, not a number")
    keys = {cycle[figure] for cycle in CYCLES.values() for figure in FIGURES}
    if set(values) != keys:
        missing = ", ".join(sorted(keys - set(values))) or "none"
        extra = ", ".join(sorted(set(values) - keys)) or "none"
        raise SourceError(f"{path}: the array tester lacks {missing} and has unknown {extra}")
    table = {name: {figure: values[cycle[figure]] for figure in FIGURES} for name, cycle in CYCLES.items()}

    # The procedures rely on this order: a strobe sees what the previous cycle's pulse launched, and
    # the inputs of a cycle settle before its strobe and its pulse.
    for name, cycle in table.items():
        if not 0 <= cycle["force"] < cycle["strobe"] < cycle["rise"] < cycle["fall"] <= cycle["period"]:
            raise SourceError(f"{path}: the {name} cycle forces at {cycle['force']} ns, strobes at "
                              f"{cycle['strobe']} ns and pulses from {cycle['rise']} to {cycle['fall']} ns of "
                              f"{cycle['period']} ns; the protocol needs force < strobe < rise < fall <= period")
    return table


# SPECIFICATION TABLE
def rst_cells(lines):
    """Rows of the first list-table in lines, each a list of its cells with the markup removed."""
    start = next((i for i, line in enumerate(lines) if line.startswith(".. list-table::")), None)
    if start is None:
        return []
    rows = []
    for line in lines[start + 1:]:
        text = line.strip()
        if not text or (text.startswith(":") and not rows):
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"\* - ?(.*)$", text)
        cell = re.match(r"- ?(.*)$", text)
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif rows:
            rows[-1][-1] += " " + text
    return [[" ".join(cell.replace("``", "").split()) for cell in row] for row in rows]


def spec_table(path):
    """The list-table under the heading Tester timing of the specification, by cycle."""
    lines = read(path).splitlines()
    heading = None
    for i in range(len(lines) - 1):
        underline = lines[i + 1].strip()
        if lines[i].strip() == "Tester timing" and re.fullmatch(r"([=\-~^\"'`#*+])\1+", underline) \
                and len(underline) >= len("Tester timing"):
            heading = i + 2
            break
    if heading is None:
        raise SourceError(f"{path}: no section Tester timing")
    section = lines[heading:]
    for i in range(len(section) - 1):
        if section[i].strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", section[i + 1].strip()):
            section = section[:i]
            break
    rows = rst_cells(section)
    if not rows:
        raise SourceError(f"{path}: no list-table in section Tester timing")
    if [cell.lower() for cell in rows[0]] != SPEC_HEADER:
        raise SourceError(f"{path}: Tester timing has the columns {', '.join(rows[0])}, "
                          f"expected {', '.join(SPEC_HEADER)}")
    table = {}
    for row in rows[1:]:
        if len(row) != len(SPEC_HEADER):
            raise SourceError(f"{path}: Tester timing row {row[0]} has {len(row)} cells")
        cells = dict(zip(SPEC_HEADER, row))
        name = next((cycle for cycle in CYCLES if cycle.lower() == cells["cycle"].lower()), None)
        if name is None or name in table:
            raise SourceError(f"{path}: Tester timing has an unknown or repeated cycle {cells['cycle']}")
        entry = {"clocks": sorted(clock.strip() for clock in cells["clock"].split(","))}
        for figure in FIGURES:
            value = re.fullmatch(r"(\d+(?:\.\d+)?) ?ns", cells[figure])
            if not value:
                raise SourceError(f"{path}: Tester timing {name} {figure} is {cells[figure]!r}, not a time in ns")
            entry[figure] = float(value.group(1))
        table[name] = entry
    if set(table) != set(CYCLES):
        raise SourceError(f"{path}: Tester timing gives the cycles {', '.join(table)}, "
                          f"expected {', '.join(CYCLES)}")
    return table


def compare_spec(table, spec, table_path, spec_path):
    problems = []
    for name, cycle in CYCLES.items():
        if spec[name]["clocks"] != sorted(cycle["clocks"]):
            problems.append(f"{spec_path}: the {name} cycle pulses {', '.join(spec[name]['clocks'])}, "
                            f"the protocol {', '.join(cycle['clocks'])}")
        for figure in FIGURES:
            if not same(spec[name][figure], table[name][figure]):
                problems.append(f"{spec_path}: Tester timing gives the {name} {figure} as {spec[name][figure]} ns, "
                                f"{table_path} as {table[name][figure]} ns ({cycle[figure]})")
    return problems


# CONSTRAINTS AS THE TIMER READS THEM
def sdc_record(sdc, ports):
    """Clocks, port delays, case values and exceptions that an SDC file and its pieces set."""
    if not os.path.isfile(sdc):
        raise SourceError(f"missing {sdc}")
    bits = [(direction, name) for direction in ("input", "output") for name in port_bits(ports, direction)]
    port_list = " ".join(f"{direction} {{{name}}}" for direction, name in bits)
    try:
        output = tclsh([os.path.join(HERE, "sdc_record.tcl"), sdc, port_list])
    except SourceError as error:
        raise SourceError(f"{sdc}: {error}")
    record = {"clocks": {}, "generated": {}, "delays": {}, "cases": {}, "exceptions": []}
    for line in output.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            name, period, waveform, added, sources = fields[1:]
            if name in record["clocks"] or name in record["generated"]:
                raise SourceError(f"{sdc}: clock {name} is defined twice")
            record["clocks"][name] = {"period": float(period), "waveform": [float(edge) for edge in waveform.split()],
                                      "added": added == "1", "sources": sources.split()}
        elif kind == "generated":
            name, source, master, divide, multiply, shaped, targets = fields[1:]
            if name in record["clocks"] or name in record["generated"]:
                raise SourceError(f"{sdc}: clock {name} is defined twice")
            record["generated"][name] = {"source": source, "master": master, "divide": float(divide),
                                         "multiply": float(multiply), "shaped": shaped == "1",
                                         "targets": targets.split()}
        elif kind in ("input_delay", "output_delay"):
            port, clock, edge, limit, value, added, data_edges, others = fields[1:]
            record["delays"].setdefault(port, []).append(
                {"kind": kind, "clock": clock, "edge": edge, "limit": limit, "value": float(value),
                 "added": added == "1", "data_edges": data_edges, "others": others})
        elif kind == "case":
            record["cases"][fields[1]] = fields[2]
        elif kind == "exception":
            record["exceptions"].append((fields[1], fields[2].split()))
        else:
            raise SourceError(f"{sdc}: unread record {line!r}")
    return record


def tester_pins(mode, record):
    """Every clock of a mode to the tester clock pin whose pulse it follows. A generated clock must
    follow its master edge for edge."""
    pins = {name: name for name in record["clocks"]}
    by_target = {}
    for name, clock in record["clocks"].items():
        for source in clock["sources"]:
            by_target[source] = name
    pending = dict(record["generated"])
    while pending:
        progress = False
        for name, clock in list(pending.items()):
            master = clock["master"] or by_target.get(clock["source"])
            if master is None or master not in pins:
                continue
            if not same(clock["divide"], 1) or not same(clock["multiply"], 1) or clock["shaped"]:
                raise SourceError(f"{mode}: {name} is not {master} edge for edge (divided by {clock['divide']:g}, "
                                  f"multiplied by {clock['multiply']:g}), so no tester pulse gives it")
            pins[name] = pins[master]
            for target in clock["targets"]:
                by_target[target] = name
            del pending[name]
            progress = True
        if not progress:
            raise SourceError(f"{mode}: no tester clock is the master of {', '.join(sorted(pending))}")
    return pins


def check_mode(mode, record, table, ports):
    """Every difference between a mode's constraints and the waveforms and windows the protocol writes."""
    problems = []
    scan = table["scan"]
    tap = table["TAP"]

    # Clocks
    for name in SCAN_CLOCKS + [TAP_CLOCK]:
        cycle = scan if name in SCAN_CLOCKS else tap
        clock = record["clocks"].get(name)
        if clock is None:
            problems.append(f"{mode}: no clock {name}")
            continue
        if clock["sources"] != [f"port:{name}"] or clock["added"]:
            problems.append(f"{mode}: clock {name} is defined on {' '.join(clock['sources'])}, "
                            f"the protocol pulses port {name} alone")
        waveform = [cycle["rise"], cycle["fall"]]
        if not same(clock["period"], cycle["period"]) or len(clock["waveform"]) != 2 \
                or not all(same(edge, expected) for edge, expected in zip(clock["waveform"], waveform)):
            problems.append(f"{mode}: clock {name} has period {clock['period']:g} and waveform "
                            f"{{{' '.join(f'{edge:g}' for edge in clock['waveform'])}}}, the tester table "
                            f"period {cycle['period']:g} and waveform {{{waveform[0]:g} {waveform[1]:g}}}")
    for name in record["clocks"]:
        if name not in SCAN_CLOCKS + [TAP_CLOCK]:
            problems.append(f"{mode}: clock {name} is no tester clock")

    # Port classes
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    held = HELD_INPUTS + (["scan_en"] if mode == "scan_shift" else [])
    expected = {}
    input_delay = scan["period"] - scan["rise"] + scan["force"]
    output_delay = scan["rise"] - scan["strobe"]
    tap_input_delay = tap["period"] - tap["rise"] + tap["force"]
    tap_output_delay = tap["rise"] - tap["strobe"]
    for name in inputs:
        if name in SCAN_CLOCKS + [TAP_CLOCK] + held:
            continue
        if name in TAP_INPUTS:
            expected[name] = ("input_delay", CYCLES["TAP"]["clocks"], tap_input_delay, "forced")
        else:
            expected[name] = ("input_delay", CYCLES["scan"]["clocks"], input_delay, "forced")
    for name in outputs:
        if name in FREE_OUTPUTS:
            continue
        if name == TAP_OUTPUT:
            expected[name] = ("output_delay", CYCLES["TAP"]["clocks"], tap_output_delay, "strobed")
        else:
            expected[name] = ("output_delay", CYCLES["scan"]["clocks"], output_delay, "strobed")

    # Port windows
    for port, delays in record["delays"].items():
        if port not in expected and port not in held:
            problems.append(f"{mode}: {port} has an {delays[0]['kind'].replace('_', ' ')}, "
                            "but the protocol neither forces nor strobes it")
    for port, (kind, clocks, value, verb) in expected.items():
        cycle = "TAP" if clocks == [TAP_CLOCK] else "scan"
        delays = record["delays"].get(port, [])
        for limit in ("max", "min"):
            found = [delay for delay in delays if delay["limit"] == limit]
            what = f"{mode}: {port} {kind.replace('_', ' ')} -{limit}"
            if not found:
                problems.append(f"{what} is missing; the table has it {verb} in the {cycle} cycle, "
                                f"{value:g} ns from the rising edge of {clocks[0]}")
                continue
            if len(found) > 1:
                problems.append(f"{what} is set {len(found)} times")
                continue
            delay = found[0]
            if delay["kind"] != kind:
                problems.append(f"{what} is an {delay['kind'].replace('_', ' ')}")
            elif delay["clock"] not in clocks or delay["edge"] != "rise" or not same(delay["value"], value) \
                    or delay["data_edges"] or delay["others"]:
                edge = "rising" if delay["edge"] == "rise" else "falling"
                setting = f"{delay['value']:g} ns from the {edge} edge of {delay['clock'] or 'no clock'}"
                if delay["data_edges"] or delay["others"]:
                    setting += f" with {' '.join(filter(None, [delay['data_edges'], delay['others']]))}"
                problems.append(f"{what} is {setting}; the table has it {verb} {value:g} ns from the rising "
                                f"edge of {clocks[0]}")

    # Case values and exceptions
    for port, value in record["cases"].items():
        if mode == "scan_shift" and port == "scan_en":
            continue
        if port in expected or port in SCAN_CLOCKS + [TAP_CLOCK]:
            problems.append(f"{mode}: case analysis holds {port} at {value}, but the table times it")
    if mode == "scan_shift" and record["cases"].get("scan_en") != "1":
        problems.append(f"{mode}: scan_en is not held at 1 by case analysis, as load_unload holds it")
    for command, named in record["exceptions"]:
        timed = [port for port in named if port in expected or port in SCAN_CLOCKS + [TAP_CLOCK]]
        if timed:
            problems.append(f"{mode}: {command} names {', '.join(timed)}, whose windows the table sets")
    return problems


def check_constraints(constraints, spec_path, ports):
    """Tester table, its copy in the specification and both scan modes' constraints, which must all
    agree. Returns the table and each clock's tester pin."""
    table_path = os.path.join(constraints, "tester_timing.tcl")
    table = tester_table(constraints)
    problems = compare_spec(table, spec_table(spec_path), table_path, spec_path)
    pins = {}
    for mode in SCAN_MODES:
        record = sdc_record(os.path.join(constraints, f"{mode}.sdc"), ports)
        problems += check_mode(mode, record, table, ports)
        for name, pin in tester_pins(mode, record).items():
            if pins.setdefault(name, pin) != pin:
                problems.append(f"{mode}: {name} follows {pin}, in the other mode {pins[name]}")
    if problems:
        raise SourceError("the constraints differ from the tester table:\n  " + "\n  ".join(problems))
    return table, pins


# TAP SEQUENCES
def tap_vectors(tap):
    """TMS and TDI at each TCK rising edge from Test-Logic-Reset to test mode in Run-Test/Idle, and
    the TDO value strobed before that edge where it is known (X otherwise)."""
    vectors = [("0", "0", "X", "Test-Logic-Reset to Run-Test/Idle")]
    vectors += [("1", "0", "X", "Select-DR-Scan"), ("1", "0", "X", "Select-IR-Scan"), ("0", "0", "X", "Capture-IR"),
                ("0", "0", "X", "Shift-IR")]

    # TDO changes on the falling edge, so the capture bit that the edge into Shift-IR places on
    # it is strobed in the next cycle, and each shift edge brings the next one.
    code = tap["registers"]["TEST_MODE"]["code"]
    length = tap["ir_length"]
    for bit in range(length):
        last = bit == length - 1
        captured = "H" if (tap["ir_capture"] >> bit) & 1 else "L"
        vectors.append(("1" if last else "0", str((code >> bit) & 1), captured,
                        f"TEST_MODE bit {bit}, TDO Capture-IR bit {bit}" + (", to Exit1-IR" if last else "")))
    vectors += [("1", "0", "X", "Update-IR"), ("0", "0", "X", "Run-Test/Idle, instruction TEST_MODE")]
    vectors += [("1", "0", "X", "Select-DR-Scan"), ("0", "0", "X", "Capture-DR"), ("0", "0", "X", "Shift-DR")]
    data_length = tap["registers"]["TEST_MODE"]["length"]
    for bit in range(data_length):
        last = bit == data_length - 1
        vectors.append(("1" if last else "0", "1" if bit == 0 else "0", "X",
                        f"test mode bit {bit}" + (", to Exit1-DR" if last else "")))
    vectors += [("1", "0", "X", "Update-DR"), ("0", "0", "X", "Run-Test/Idle, test mode on")]
    return vectors


# WRITER
def write_stil(chains, ports, tap, table, clock_pins, source_name):
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    scan_in = [chains[chain]["scan_in"] for chain in sorted(chains)]
    scan_out = [chains[chain]["scan_out"] for chain in sorted(chains)]
    for name in scan_in + SCAN_CLOCKS + TAP_PINS + HELD_INPUTS + ["scan_en", "rst_n"]:
        if name not in inputs:
            raise SourceError(f"{name} is not an input of the chip")
    for name in scan_out + FREE_OUTPUTS + [TAP_OUTPUT]:
        if name not in outputs:
            raise SourceError(f"{name} is not an output of the chip")
    fixed = ["scan_en", "sweep_sync"]
    data_inputs = [name for name in inputs if name not in SCAN_CLOCKS + TAP_PINS + fixed]
    strobed = [name for name in outputs if name not in FREE_OUTPUTS + [TAP_OUTPUT]]
    unstrobed = [name for name in outputs if name not in strobed]

    lines = []
    emit = lines.append
    emit(f"// Generated by flow/handoff/stil.py (make handoff-files) from {source_name}, "
         "constraints/tester_timing.tcl, constraints/scan_*.sdc and rtl/jtag_tap.sv. Do not edit.")
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit('  Title "Callanish-ADM scan test protocol";')
    emit(f'  Source "{source_name}";')
    emit("}")
    emit("")

    # SIGNALS
    emit("Signals {")
    for name in inputs:
        emit(f"  {quoted(name)} In;")
    for name in outputs:
        emit(f"  {quoted(name)} Out;")
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit(f'  "_pi" = {group(inputs)};')
    emit(f'  "_po" = {group(outputs)};')
    emit(f'  "_si" = {group(scan_in)} {{ ScanIn; }}')
    emit(f'  "_so" = {group(scan_out)} {{ ScanOut; }}')
    emit(f'  "_clocks" = {group(SCAN_CLOCKS)};')
    emit(f'  "_tap" = {group(TAP_PINS)};')
    emit(f'  "_data_in" = {group(data_inputs)};')
    emit(f'  "_data_out" = {group(strobed)};')
    emit(f'  "_free_out" = {group(unstrobed)};')
    emit("}")
    emit("")

    # TIMING
    emit("Timing {")
    for name, pulsed in (("scan_cycle", '"_clocks"'), ("tap_cycle", quoted(TAP_CLOCK))):
        cycle = table["scan" if name == "scan_cycle" else "TAP"]
        force = nanoseconds(cycle["force"])
        strobe = nanoseconds(cycle["strobe"])
        emit(f'  WaveformTable "{name}" {{')
        emit(f"    Period {nanoseconds(cycle['period'])};")
        emit("    Waveforms {")
        emit(f'      "_pi" {{ 0 {{ {force} D; }} 1 {{ {force} U; }} N {{ {force} N; }} }}')
        emit(f"      {pulsed} {{ P {{ '0ns' D; {nanoseconds(cycle['rise'])} U; {nanoseconds(cycle['fall'])} D; }} }}")
        emit(f"      \"_po\" {{ X {{ '0ns' X; }} L {{ '0ns' X; {strobe} L; }} H {{ '0ns' X; {strobe} H; }} "
             f"T {{ '0ns' X; {strobe} T; }} }}")
        emit("    }")
        emit("  }")
    emit("}")
    emit("")

    # SCAN STRUCTURES
    # A lockup latch is open while its clock is low, so it passes the bit within the cycle and adds
    # no shift cycle. The chain's shift length is its flop count.
    emit("ScanStructures {")
    for chain in sorted(chains):
        entry = chains[chain]
        flops = [cell for cell in entry["cells"] if cell["kind"] == "flop"]
        latches = len(entry["cells"]) - len(flops)
        clocks = []
        for cell in entry["cells"]:
            pin = clock_pins.get(cell["clock"])
            if pin not in SCAN_CLOCKS:
                raise SourceError(f"clock {cell['clock']} of {cell['cell']} follows no scan clock pin")
            if cell["edge"] != "rise":
                raise SourceError(f"{cell['cell']} takes the {cell['edge']} edge, which the protocol does not pulse")
            if pin not in clocks:
                clocks.append(pin)
        emit(f'  ScanChain "chain_{chain}" {{')
        emit(f"    ScanLength {len(flops)};")
        emit(f"    ScanIn {quoted(entry['scan_in'])};")
        emit(f"    ScanOut {quoted(entry['scan_out'])};")
        emit(f"    ScanInversion {1 if entry['scan_out_inverted'] else 0};")
        emit(f"    ScanMasterClock {' '.join(quoted(pin) for pin in clocks)};")
        emit(f"    // {len(flops)} flops and {latches} lockup latches, from scan-in to scan-out")
        emit("    ScanCells")
        for cell in flops:
            emit(f"      {'! ' if cell['inverted'] else ''}{quoted(cell['cell'])}")
        emit("    ;")
        emit("  }")
    emit("}")
    emit("")

    emit('PatternBurst "callanish_burst" {')
    emit('  PatList { "callanish_setup"; }')
    emit("}")
    emit("")
    emit("PatternExec {")
    emit('  PatternBurst "callanish_burst";')
    emit("}")
    emit("")

    # PROCEDURES
    # Outputs are strobed before the pulse, so the first shift strobes what capture left in the
    # last stage, and capture strobes the outputs of the loaded state.
    chain_count = len(chains)
    idle_tap = "1000"
    emit("Procedures {")
    emit('  "load_unload" {')
    emit('    W "scan_cycle";')
    emit(f'    C {{ "_tap" = {idle_tap}; "_clocks" = 00; "scan_en" = 1; "sweep_sync" = 0; "rst_n" = 1; '
         f'"_po" = \\r{len(outputs)} X; }}')
    emit("    // scan_en settles for a whole cycle before the first shift edge")
    emit('    V { "scan_en" = 1; "_clocks" = 00; }')
    emit("    Shift {")
    emit(f'      V {{ "_si" = \\r{chain_count} #; "_so" = \\r{chain_count} #; "_clocks" = PP; }}')
    emit("    }")
    emit("  }")
    emit('  "capture" {')
    emit('    W "scan_cycle";')
    emit(f'    C {{ "_tap" = {idle_tap}; "scan_en" = 0; "sweep_sync" = 0; "_free_out" = \\r{len(unstrobed)} X; }}')
    emit(f'    V {{ "_data_in" = \\r{len(data_inputs)} #; "_data_out" = \\r{len(strobed)} #; "_clocks" = PP; }}')
    emit("  }")
    emit("}")
    emit("")

    # TEST SETUP THROUGH THE TAP
    emit("MacroDefs {")
    emit('  "test_setup" {')
    emit('    W "tap_cycle";')
    emit(f'    C {{ "_pi" = \\r{len(inputs)} 0; "_po" = \\r{len(outputs)} X; "rst_n" = 1; }}')
    reset_cycles = math.ceil(TAP_RESET_NS / table["TAP"]["period"]) + 1
    emit(f"    // jtag_trst_n low for {reset_cycles} cycles, with clk_core and adc_clk stopped")
    for _ in range(reset_cycles):
        emit('    V { "jtag_trst_n" = 0; "jtag_tck" = 0; "_clocks" = 00; }')
    emit('    V { "jtag_trst_n" = 1; "jtag_tck" = 0; }')
    for tms, tdi, tdo, label in tap_vectors(tap):
        emit(f'    V {{ "jtag_tms" = {tms}; "jtag_tdi" = {tdi}; "jtag_tck" = P; "{TAP_OUTPUT}" = {tdo}; }} // {label}')
    emit(f'    V {{ "jtag_tms" = 0; "jtag_tdi" = 0; "jtag_tck" = 0; "{TAP_OUTPUT}" = X; }}')
    emit("  }")
    emit("}")
    emit("")

    emit('Pattern "callanish_setup" {')
    emit('  W "tap_cycle";')
    emit('  Macro "test_setup";')
    emit("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chip", default="rtl/callanish_chip.sv")
    parser.add_argument("--tap", default="rtl/jtag_tap.sv")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--spec", default="doc/spec/clocks_and_test.rst")
    parser.add_argument("--source", required=True, help="name of the layout the chains were traced in")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        ports = chip_ports(args.chip, "callanish_chip")
        table, clock_pins = check_constraints(args.constraints, args.spec, ports)
        chains = read_chains(args.chains)
        text = write_stil(chains, ports, tap_description(args.tap), table, clock_pins, args.source)
    except SourceError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"PASS: {len(chains)} chains written to {args.output}, scan and TAP cycles as the tester table")


if __name__ == "__main__":
    main()
