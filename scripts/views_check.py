#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ["func", "scan_shift", "scan_capture", "bist"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SLACK_CORNERS = ["slow", "fast"]
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
TOLERANCE = 0.02  # of the clock period

# Speed grades with the name that their mode SDCs start with
GRADES = {"117p5": "callanish", "125": "callanish_125"}
MODEL_GRADE = "125"
PERIOD_MODES = ["func", "bist"]  # modes whose clk_core runs at the grade's period

# Ports that the interface note budgets, with the clock that each budget counts from
BUDGETS = [
    (r"adc_data\[\d+\]", "adc_clk"),
    (r"host_in_data\[\d+\]|host_in_valid", "host_clk"),
    (r"host_out_data\[\d+\]|host_out_valid", "host_clk"),
    (r"jtag_tms|jtag_tdi|jtag_tdo", "jtag_tck"),
]

# Clocks that the timing model refers to its source port
CLOCK_SOURCES = {"clk_core": ["clk_core", "link_clk", "host_clk"], "adc_clk": ["adc_clk"], "jtag_tck": ["jtag_tck"]}

FILL_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
               "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

NO_FUNCTION_CELLS = re.compile(r"sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+")


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing file {path}")
    return path


# DOCUMENTS
def list_table_rows(path, heading):
    lines = open(need_file(path)).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == heading)
    except StopIteration:
        raise Failure(f"{path}: no section or table {heading!r}")
    rows = []
    for line in lines[start + 1:]:
        if rows and re.match(r"\S", line):
            break
        if re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif re.match(r"\s+-$", line) and rows:
            rows[-1].append("")
    if len(rows) < 2:
        raise Failure(f"{path}: table under {heading!r} is empty")
    return rows[1:]


def interface_ports(doc):
    ports = {}
    for row in list_table_rows(doc, "Ports"):
        direction = {"in": "INPUT", "out": "OUTPUT"}.get(row[1])
        if direction is None:
            raise Failure(f"{doc}: port row {row[0]!r} has direction {row[1]!r}")
        for name in re.findall(r"``([^`]+)``", row[0]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                for bit in range(low, high + 1):
                    ports[f"{bus.group(1)}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def supply_nets(notes):
    supplies = {}
    for row in list_table_rows(notes, ".. list-table:: Supplies"):
        supplies[row[0]] = "GROUND" if "ground" in row[1] else "POWER"
    return supplies


def budget_clock(port):
    for pattern, clock in BUDGETS:
        if re.fullmatch(pattern, port):
            return clock
    return None


# LEF
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
                  "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON",
                  "OBS", "END", "PROPERTY"}


def check_lef(path, ports, supplies):
    macro = None
    size = None
    pins = {}
    pin = None
    sections = set()
    for number, raw in enumerate(open(need_file(path)), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in LEF_STATEMENTS and not keyword.startswith("ANTENNA"):
            raise Failure(f"{path} line {number}: unparsed line {raw.strip()!r}")
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"rects": 0})
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pin[keyword] = words[1]
        elif keyword in ("RECT", "POLYGON") and pin is not None:
            pin["rects"] += 1
        elif keyword == "OBS":
            sections.add("OBS")
            pin = None
        elif keyword == "END" and len(words) > 1 and words[1] == "LIBRARY":
            sections.add("END LIBRARY")
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
    for section in ("OBS", "END LIBRARY"):
        if section not in sections:
            raise Failure(f"{path}: missing section {section}")
    if macro != "callanish_chip" or size is None:
        raise Failure(f"{path}: missing section MACRO callanish_chip with its SIZE")
    for name, direction in ports.items():
        if name not in pins:
            raise Failure(f"{path}: signal port {name} missing")
        if pins[name].get("DIRECTION") != direction or pins[name].get("USE") != "SIGNAL":
            raise Failure(f"{path}: port {name} has direction {pins[name].get('DIRECTION')} "
                          f"and use {pins[name].get('USE')}, expected {direction} SIGNAL")
    for name, use in supplies.items():
        if name not in pins:
            raise Failure(f"{path}: supply pin {name} missing")
        if pins[name].get("USE") != use:
            raise Failure(f"{path}: supply pin {name} has use {pins[name].get('USE')}, expected {use}")
    extra = sorted(set(pins) - set(ports) - set(supplies))
    if extra:
        raise Failure(f"{path}: pins outside the interface note: {' '.join(extra)}")
    bare = sorted(name for name, pin in pins.items() if pin["rects"] == 0)
    if bare:
        raise Failure(f"{path}: pins without a shape: {' '.join(bare)}")
    return size, f"{len(ports)} signal ports, supplies {' '.join(sorted(supplies))}, {size[0]:g} x {size[1]:g} um"


# GDS
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_gds(path, source, size):
    import klayout.db
    need_file(path)
    if sha256(path) != sha256(need_file(source)):
        raise Failure(f"{path} differs from {source}")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "callanish_chip":
        raise Failure(f"{path}: top cells {[cell.name for cell in tops]}, expected callanish_chip")
    box = tops[0].dbbox()
    if size and (abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001):
        raise Failure(f"{path}: extent {box.width():g} x {box.height():g} um, the LEF gives {size[0]:g} x {size[1]:g}")
    if layout.cell("sealring") is None:
        raise Failure(f"{path}: missing section sealring cell")
    for name, (layer, datatype) in FILL_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or tops[0].begin_shapes_rec(index).at_end():
            raise Failure(f"{path}: no {name} fill ({layer}/{datatype})")
    return f"same bytes as {source}, seal ring, fill on {len(FILL_LAYERS)} layers"


# NETLIST
def check_netlist(path, ports):
    text = open(need_file(path)).read()
    statements = text.split(";")
    found_ports = {}
    cells = {}
    module = None
    ended = False
    for statement in statements:
        body = " ".join(statement.split())
        if body.endswith("endmodule"):
            ended = True
            body = body[:-len("endmodule")].strip()
        if not body:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", body)
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", body)
        if body.startswith("module "):
            module = body.split()[1].split("(")[0]
        elif declaration:
            kind, _, first, last, name = declaration.groups()
            if kind in ("input", "output", "inout"):
                names = [name] if first is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(first), int(last)), max(int(first), int(last)) + 1)]
                for port in names:
                    found_ports[port] = kind.upper()
        elif body.startswith("assign "):
            continue
        elif instance:
            connections = instance.group(3).strip()
            if connections and not re.fullmatch(r"(\.\w+\s*\([^()]*\)\s*,?\s*)+", connections):
                raise Failure(f"{path}: unparsed instance {body[:120]!r}")
            cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
        else:
            raise Failure(f"{path}: unparsed statement {body[:120]!r}")
    if module != "callanish_chip" or not ended:
        raise Failure(f"{path}: missing section module callanish_chip ... endmodule")
    if found_ports != ports:
        missing = sorted(set(ports) - set(found_ports))
        wrong = sorted(port for port in ports if port in found_ports and found_ports[port] != ports[port])
        extra = sorted(set(found_ports) - set(ports))
        raise Failure(f"{path}: ports differ from the interface note: missing {missing}, direction {wrong}, extra {extra}")
    idle = sorted(cell for cell in cells if NO_FUNCTION_CELLS.fullmatch(cell))
    if idle:
        raise Failure(f"{path}: cells without a function: {' '.join(f'{cell} x{cells[cell]}' for cell in idle)}")
    groups = {
        "scan flops": sum(count for cell, count in cells.items() if cell.startswith("sg13g2_sdfrbp")),
        "lockup latches": cells.get("sg13g2_dllrq_1", 0),
        "delay cells": sum(count for cell, count in cells.items() if cell.startswith("sg13g2_dlygate")),
        "SRAMs": sum(count for cell, count in cells.items() if cell.startswith("RM_IHPSG13")),
        "pads": sum(count for cell, count in cells.items() if cell.startswith("sg13g2_IOPad")),
    }
    empty = [name for name, count in groups.items() if count == 0]
    if empty:
        raise Failure(f"{path}: no {', '.join(empty)}")
    return f"{sum(cells.values())} cells, " + ", ".join(f"{count} {name}" for name, count in groups.items())


# SPEF
SPEF_HEADER = ["*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP", "*PORTS"]
SPEF_KEYWORDS = set(SPEF_HEADER) | {"*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                                    "*DELIMITER", "*BUS_DELIMITER", "*D_NET", "*CONN", "*CAP", "*RES", "*END",
                                    "*P", "*I", "*N"}


def check_spef(path, corner):
    seen = set()
    nets = 0
    port_names = {}
    section = None
    net = None
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword.startswith("*") and keyword in SPEF_KEYWORDS:
                seen.add(keyword)
                if keyword == "*DESIGN" and words[1] != '"callanish_chip"':
                    raise Failure(f"{path} line {number}: design {words[1]}")
                if keyword == "*C_UNIT":
                    scale = float(words[1])
                    if abs(scale - CAPACITANCE_SCALE[corner]) > 1e-6 or words[2] != "PF":
                        raise Failure(f"{path}: capacitance unit {words[1]} {words[2]}, "
                                      f"expected {CAPACITANCE_SCALE[corner]} PF for the {corner} corner")
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*D_NET":
                    net = words[1]
                    nets += 1
                    section = None
                elif keyword == "*END":
                    net = None
                    section = None
                elif keyword == "*P" and net is not None:
                    raise Failure(f"{path} line {number}: port net {port_names.get(net, net)} carries a block")
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                port_names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif section in ("*CAP", "*RES") and keyword.isdigit():
                continue
            else:
                raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}")
    missing = [keyword for keyword in SPEF_HEADER if keyword not in seen]
    if missing or nets == 0:
        raise Failure(f"{path}: missing section {' '.join(missing) or '*D_NET'}")
    return f"{nets} nets, capacitance unit {CAPACITANCE_SCALE[corner]} PF, no port-net block"


# LIBERTY
def liberty_groups(path):
    text = open(need_file(path)).read()
    token = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]:!]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]',
                       re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path} line {line}: unparsed text {text[position:position + 40]!r}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            tokens.append((value, text.count("\n", 0, position) + 1))
        position = match.end()

    def group(index):
        # name ( args ) { statements }  or  name : value ;  or  name ( args ) ;
        name, line = tokens[index]
        if tokens[index + 1][0] == ":":
            end = index + 2
            while tokens[end][0] != ";":
                end += 1
            return {"kind": "attribute", "name": name, "value": " ".join(t for t, _ in tokens[index + 2:end])}, end + 1
        if tokens[index + 1][0] != "(":
            raise Failure(f"{path} line {line}: unparsed statement at {name!r}")
        end = index + 2
        args = []
        while tokens[end][0] != ")":
            if tokens[end][0] != ",":
                args.append(tokens[end][0].strip('"'))
            end += 1
        end += 1
        if tokens[end][0] == ";":
            return {"kind": "complex", "name": name, "args": args}, end + 1
        if tokens[end][0] != "{":
            raise Failure(f"{path} line {tokens[end][1]}: unparsed statement after {name}(...)")
        body = []
        end += 1
        while tokens[end][0] != "}":
            child, end = group(end)
            body.append(child)
        return {"kind": "group", "name": name, "args": args, "body": body}, end + 1

    try:
        library, end = group(0)
    except IndexError:
        raise Failure(f"{path}: ends inside a group")
    if end != len(tokens) or library["name"] != "library":
        raise Failure(f"{path}: missing section library")
    return library


def attribute(group, name):
    for item in group["body"]:
        if item["kind"] == "attribute" and item["name"] == name:
            return item["value"].strip('"')
    return None


def first_value(group, table):
    for item in group["body"]:
        if item["kind"] == "group" and item["name"] == table:
            for entry in item["body"]:
                if entry["kind"] == "complex" and entry["name"] == "values":
                    return float(entry["args"][0].split(",")[0])
    return None


def model_arcs(path, ports):
    library = liberty_groups(path)
    cells = [item for item in library["body"] if item["kind"] == "group" and item["name"] == "cell"]
    if [cell["args"] for cell in cells] != [["callanish_chip"]]:
        raise Failure(f"{path}: missing section cell callanish_chip")
    pins = {}
    for item in cells[0]["body"]:
        if item["kind"] == "group" and item["name"] == "pin":
            pins[item["args"][0]] = item
        elif item["kind"] == "group" and item["name"] == "bus":
            for bit in item["body"]:
                if bit["kind"] == "group" and bit["name"] == "pin":
                    pins[bit["args"][0]] = bit
    for name, direction in ports.items():
        if name not in pins:
            raise Failure(f"{path}: signal port {name} missing")
        if (attribute(pins[name], "direction") or "").upper() != direction:
            raise Failure(f"{path}: port {name} direction {attribute(pins[name], 'direction')}, expected {direction}")
    clocks = {name for name, pin in pins.items() if attribute(pin, "clock") == "true"}
    for clock in CLOCK_SOURCES:
        if clock not in clocks:
            raise Failure(f"{path}: {clock} is not a clock pin")
    arcs = {}
    for name in ports:
        if budget_clock(name) is None:
            continue
        for timing in pins[name]["body"]:
            if timing["kind"] != "group" or timing["name"] != "timing":
                continue
            related = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            if related not in clocks:
                continue
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                values = [first_value(timing, table) for table in ("rise_constraint", "fall_constraint")]
                key = (name, related, kind)
                value = max(v for v in values if v is not None)
            elif kind in ("rising_edge", "falling_edge"):
                values = [first_value(timing, table) for table in ("cell_rise", "cell_fall")]
                early = attribute(timing, "sdf_cond") is not None
                key = (name, related, kind + ("_early" if early else ""))
                value = min(v for v in values if v is not None) if early else max(v for v in values if v is not None)
            else:
                continue
            arcs[key] = value
        if not any(key[0] == name for key in arcs):
            raise Failure(f"{path}: budgeted port {name} has no arc to a clock")
    return arcs


# TIMER SESSIONS
def run_timer(args, name, environment, log):
    command = ["timeout", str(args.timeout), args.timer, "-exit", "-no_splash", args.script]
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status == 124:
        raise Failure(f"{name}: timed out after {args.timeout} s, log {log}")
    problems = [line for line in text.split("\n") if re.match(r"(Error|Warning)\b", line)]
    if problems:
        raise Failure(f"{name}: {problems[0]} (log {log})")
    if status != 0 or "read-back done" not in text:
        raise Failure(f"{name}: the timer stopped with status {status}, log {log}")
    missing = re.search(r"^parasitics missing (\d+)", text, re.M)
    if environment["CHECK"] != "model" and (not missing or int(missing.group(1))):
        raise Failure(f"{name}: {missing.group(1) if missing else 'unknown number of'} driven nets without parasitics")
    clocks = {match[0]: float(match[1]) for match in re.findall(r"^clock (\S+) ([\d.]+)", text, re.M)}
    return text, clocks


def grade_period(args, grade):
    path = os.path.join(args.constraints, f"grade_{grade}.tcl")
    periods = re.findall(r"^set ::core_period ([\d.]+)\s*$", open(need_file(path)).read(), re.M)
    if len(periods) != 1:
        raise Failure(f"{path}: no single core period")
    return float(periods[0])


def crossing_bounds(path):
    """Values of the SDC's set_max_delay commands between two clocks."""
    bounds = []
    for command in open(path).read().replace("\\\n", " ").splitlines():
        words = command.split()
        if words[:1] == ["set_max_delay"] and "-from [get_clocks" in command and "-to [get_clocks" in command:
            try:
                bounds.append(float(words[-1]))
            except ValueError:
                raise Failure(f"{path}: unparsed bound {' '.join(words)[:120]!r}")
    return bounds


def sdc_session(args, grade, mode, corner):
    name = f"{GRADES[grade]}_{mode}.sdc"
    sdc = need_file(os.path.join(args.views, name))
    need_file(os.path.join(args.views, f"callanish_{corner}.spef"))
    need_file(os.path.join(args.views, "callanish.v"))
    log = os.path.join(args.work, f"sdc_{GRADES[grade]}_{mode}_{corner}.log")
    text, clocks = run_timer(args, f"SDC {name} {corner}",
                             {"CHECK": "sdc", "CORNER": corner, "CHECK_SDC": os.path.abspath(sdc),
                              "VIEWS_DIR": os.path.abspath(args.views)}, log)
    slack = re.search(r"^slack setup (\S+) hold (\S+)", text, re.M)
    if not slack or "clk_core" not in clocks:
        raise Failure(f"SDC {name} {corner}: no slack or clk_core period in {log}")
    return float(slack.group(1)) * 1e9, float(slack.group(2)) * 1e9, clocks["clk_core"]


def check_sdc(args, grade, path):
    try:
        report = json.load(open(need_file(path)))
    except ValueError as error:
        raise Failure(f"{path}: unparsed: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: missing section figures")
    core_period = grade_period(args, grade)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode in args.modes.split(","):
            for corner in SLACK_CORNERS:
                jobs[(mode, corner)] = pool.submit(sdc_session, args, grade, mode, corner)
    rows = []
    failures = []
    for (mode, corner), job in jobs.items():
        setup, hold, period = job.result()
        name = f"{GRADES[grade]}_{mode}.sdc"
        if mode in PERIOD_MODES and abs(period - core_period) > 1e-6:
            raise Failure(f"{name} times clk_core at {period:g} ns, the {grade} grade at {core_period:g} ns")
        # The scan modes keep the tester's period, so their grade shows only in the crossing bounds,
        # which move the scan slacks by less than the tolerance.
        bounds = crossing_bounds(os.path.join(args.views, name))
        wrong = sorted({bound for bound in bounds if abs(bound - core_period) > 1e-6})
        if not bounds or wrong:
            raise Failure(f"{name} bounds its clock crossings at {wrong or 'no value'} ns, "
                          f"the {grade} grade at {core_period:g} ns")
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                raise Failure(f"{path}: no figure {key}")
            difference = value - figures[key]
            rows.append((mode, corner, check, figures[key], value, difference, period))
            if abs(difference) > TOLERANCE * period:
                failures.append(f"{name}: {key} is {value:.4f} from the views, {figures[key]:.4f} at sign-off "
                                f"({difference:+.4f} ns, limit {TOLERANCE * period:.3f})")
    return rows, failures


def liberty_session(args, corner, ports):
    need_file(os.path.join(args.views, f"callanish_{corner}.lib"))
    sdc = need_file(os.path.join(args.views, "liberty_func.sdc"))
    if re.search(r"^\s*set_driving_cell", open(sdc).read(), re.M):
        raise Failure(f"{sdc}: the models' constraints keep set_driving_cell")
    paths_dir = os.path.join(args.work, f"paths_{corner}")
    os.makedirs(paths_dir, exist_ok=True)
    budgeted = [port for port in ports if budget_clock(port)]
    log = os.path.join(args.work, f"liberty_{corner}.log")
    text, clocks = run_timer(args, f"Liberty {corner} netlist",
                             {"CHECK": "liberty", "CORNER": corner, "CHECK_SDC": os.path.abspath(sdc),
                              "VIEWS_DIR": os.path.abspath(args.views), "CHECK_DIR": os.path.abspath(paths_dir),
                              "BUDGET_PORTS": " ".join(budgeted)}, log)
    core_period = grade_period(args, MODEL_GRADE)
    if abs(clocks.get("clk_core", 0) - core_period) > 1e-6:
        raise Failure(f"{sdc}: the models' constraints time clk_core at {clocks.get('clk_core')} ns, "
                      f"the {MODEL_GRADE} grade at {core_period:g} ns")
    model_log = os.path.join(args.work, f"model_{corner}.log")
    model_text, _ = run_timer(args, f"Liberty {corner} model",
                              {"CHECK": "model", "CORNER": corner,
                               "MODEL": os.path.abspath(os.path.join(args.views, f"callanish_{corner}.lib")),
                               "VIEWS_DIR": os.path.abspath(args.views)}, model_log)
    loaded = dict(re.findall(r"^model pin (\S+) (\S+)", model_text, re.M))
    for port, direction in ports.items():
        if loaded.get(port, "").upper() != direction:
            raise Failure(f"Liberty {corner}: the timer's model has {port} as {loaded.get(port)}, expected {direction}")
    flat = {}
    bounded = set()
    for port, clock, edge, delay, path in re.findall(r"^paths (\S+) (\S+) (rise|fall) (max|min) (\S+)", text, re.M):
        try:
            checks = json.load(open(path)).get("checks", [])
        except (OSError, ValueError) as error:
            raise Failure(f"Liberty {corner}: unreadable paths {path}: {error}")
        for check in checks:
            source = check["source_path"]
            arrival = check["data_arrival_time"] * 1e9
            if ports[port] == "INPUT":
                data = (source[-1]["arrival"] - source[0]["arrival"]) * 1e9
                capture = 0.0 if check["target_clock_edge"] == "rise" else clocks[check["target_clock"]] / 2
                latency = check["target_clock_path"][-1]["arrival"] * 1e9 - capture
                margin = check["margin"] * 1e9
                kind = ("setup_" if delay == "max" else "hold_") + ("rising" if edge == "rise" else "falling")
                value = data - latency + margin if delay == "max" else latency - data + margin
            else:
                launch = 0.0 if check["source_clock_edge"] == "rise" else clocks[check["source_clock"]] / 2
                kind = ("rising_edge" if edge == "rise" else "falling_edge") + ("" if delay == "max" else "_early")
                value = arrival - launch
            source_clock = next(name for name, family in CLOCK_SOURCES.items() if clock in family)
            key = (port, source_clock, kind)
            worse = max if delay == "max" or kind.startswith("hold") else min
            flat[key] = worse(flat.get(key, value), value)
            if check["type"] == "path_delay":
                bounded.add((port, source_clock, kind.replace("setup", "hold")))
    return flat, bounded, clocks


def check_liberty(args, ports):
    rows = []
    failures = []
    unchecked = []
    models = {corner: model_arcs(os.path.join(args.views, f"callanish_{corner}.lib"), ports) for corner in CORNERS}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        sessions = {corner: pool.submit(liberty_session, args, corner, ports) for corner in CORNERS}
    for corner in CORNERS:
        arcs = models[corner]
        flat, bounded, clocks = sessions[corner].result()
        for key in sorted(set(arcs) | set(flat)):
            port, clock, kind = key
            period = clocks[budget_clock(port)]
            # A crossing bounded by set_max_delay has no hold check in the constraints, while the
            # model still gives it a hold arc. Such arcs are counted, not compared.
            if key not in flat and key in bounded:
                unchecked.append((corner, port, clock, kind, arcs[key]))
                continue
            if key not in arcs:
                failures.append(f"{corner}: the netlist times {port} {kind} against {clock}, the model has no arc")
                continue
            if key not in flat:
                failures.append(f"{corner}: the model has {port} {kind} against {clock}, the netlist no path")
                continue
            difference = arcs[key] - flat[key]
            rows.append((corner, port, clock, kind, arcs[key], flat[key], difference, period))
            if abs(difference) > TOLERANCE * period:
                failures.append(f"{corner}: {port} {kind} against {clock} is {arcs[key]:.4f} in the model, "
                                f"{flat[key]:.4f} from the netlist ({difference:+.4f} ns, limit {TOLERANCE * period:.3f})")
    return rows, failures, unchecked


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--gds", required=True, help="the GDS that the views were copied from")
    parser.add_argument("--report", required=True, help="sign-off report of the same layout at 117.5 MHz")
    parser.add_argument("--report-125", required=True, help="sign-off report of the same layout at 125 MHz")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", default="lef,gds,netlist,spef,sdc,liberty")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", default="flow/views_check.tcl")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    only = args.only.split(",")
    failed = 0
    passed = 0

    def verdict(name, action):
        nonlocal failed, passed
        try:
            result = action()
            print(f"PASS {name}: {result}")
            passed += 1
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1

    try:
        ports = interface_ports(args.interface)
        supplies = supply_nets(args.integration)
        if len(ports) != 43 or len(supplies) != 4:
            raise Failure(f"the documents give {len(ports)} signal ports and {len(supplies)} supplies, expected 43 and 4")
    except Failure as failure:
        print(f"FAIL documents: {failure}")
        print("0 passed, 1 failed")
        return 1

    size = None
    if "lef" in only or "gds" in only:
        def lef():
            nonlocal size
            size, text = check_lef(os.path.join(args.views, "callanish.lef"), ports, supplies)
            return text
        verdict("lef", lef)
    if "gds" in only:
        verdict("gds", lambda: check_gds(os.path.join(args.views, "callanish.gds"), args.gds, size))
    if "netlist" in only:
        verdict("netlist", lambda: check_netlist(os.path.join(args.views, "callanish.v"), ports))
    if "spef" in only:
        for corner in CORNERS:
            verdict(f"spef {corner}", lambda: check_spef(os.path.join(args.views, f"callanish_{corner}.spef"), corner))

    # SDC PER GRADE
    # Each grade's SDCs are read back against the sign-off report of that grade.
    def sdc(grade, report, table):
        rows, failures = check_sdc(args, grade, report)
        with open(table, "w") as stream:
            stream.write("mode\tcorner\tcheck\tsignoff_ns\tviews_ns\tdifference_ns\tperiod_ns\n")
            for row in rows:
                stream.write("\t".join(str(round(v, 6)) if isinstance(v, float) else v for v in row) + "\n")
        if failures:
            raise Failure("; ".join(failures))
        worst = max(abs(row[5]) / row[6] for row in rows)
        return (f"{len(rows)} slacks of {GRADES[grade]}_*.sdc within {100 * worst:.2f}% of the period of "
                f"sign-off's in {report} (table {table})")

    if "sdc" in only:
        reports = {"117p5": args.report, "125": args.report_125}
        tables = {"117p5": "slack.tsv", "125": "slack_125.tsv"}
        for grade in GRADES:
            verdict(f"sdc {grade}", lambda: sdc(grade, reports[grade], os.path.join(args.work, tables[grade])))

    if "liberty" in only:
        def liberty():
            rows, failures, unchecked = check_liberty(args, ports)
            table = os.path.join(args.work, "arcs.tsv")
            with open(table, "w") as stream:
                stream.write("corner\tport\tclock\tarc\tmodel_ns\tnetlist_ns\tdifference_ns\tperiod_ns\n")
                for row in rows:
                    stream.write("\t".join(str(round(v, 6)) if isinstance(v, float) else v for v in row) + "\n")
                for row in unchecked:
                    stream.write("\t".join(str(round(v, 4)) if isinstance(v, float) else v for v in row)
                                 + "\tcrossing, no hold check in the constraints\n")
            if failures:
                raise Failure("; ".join(failures[:5]) + (f" and {len(failures) - 5} more" if len(failures) > 5 else ""))
            worst = max(rows, key=lambda row: abs(row[6]) / row[7])
            return (f"{len(rows)} arcs agree, worst {worst[1]} {worst[3]} at {worst[0]} "
                    f"{worst[6]:+.3f} ns ({100 * abs(worst[6]) / worst[7]:.2f}% of {worst[7]:g} ns), "
                    f"{len(unchecked)} hold arcs on bounded crossings not compared (table {table})")
        verdict("liberty", liberty)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
