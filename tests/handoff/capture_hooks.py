#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import DescriptionError, read_description, rtl_path  # noqa: E402

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf\w+$")
SPARE_FLOP = re.compile(r"spare_\d+_flop")
OTHER_FLOPS = re.compile(r"^sg13g2_(dfr\w+|dll\w+|dlh\w+|slgcp\w+)$")
# The TAP runs the same TCK sequence in both designs and is in no chain, so its state is left alone.
TAP = "u_core/u_jtag_tap/"
# The kit's flops reset only to 0, so synthesis keeps a register that resets to 1 as its complement.
SET_FLOP = re.compile(r"\$_DFFE?_[PN]N1[PN]?_$")


def rtl_value(name, value):
    return f"~{value}" if SET_FLOP.search(name) else value


def read_instances(path):
    cells = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}")
    if not cells:
        raise DescriptionError(f"{path}: no cell instances")
    return cells


def netlist_reference(name):
    return f"net.\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("netlist")
    parser.add_argument("--hooks", required=True, help="SystemVerilog include for the capture bench")
    parser.add_argument("--table", required=True, help="every sequential cell and how the bench treats it")
    parser.add_argument("--missing", help="RTL registers the RTL does not have, one a line, with the reason")
    args = parser.parse_args()

    try:
        chains = read_description(args.description)
        cells = read_instances(args.netlist)
    except DescriptionError as error:
        print(f"FAIL: {error}")
        return 1

    missing = {}
    if args.missing:
        for line in open(args.missing):
            if line.strip() and not line.startswith("#"):
                path, _, reason = line.rstrip("\n").partition("\t")
                missing[path] = reason or "no RTL register of that name"

    errors = []
    rows = []
    compared = []  # (chain, shift, netlist name, rtl path)
    described = set()
    for chain in chains:
        flops = chain.flops()
        for order, (position, name, kind) in enumerate(flops):
            described.add(name)
            shift = len(flops) - 1 - order
            kind_in_netlist = cells.get(name)
            if kind_in_netlist is None:
                errors.append(f"chain {chain.number} position {position}: {name} is not in the netlist")
                continue
            if not SCAN_FLOPS.match(kind_in_netlist):
                errors.append(f"chain {chain.number} position {position}: {name} is a {kind_in_netlist}, not a scan flop")
                continue
            path = rtl_path(name)
            if path is None or path in missing:
                reason = missing.get(path, "no synthesis suffix, so no RTL register name")
                rows.append((name, kind_in_netlist, f"chain {chain.number} position {position}", "not compared", reason))
                continue
            compared.append((chain.number, shift, name, path))
            polarity = ", inverted" if SET_FLOP.search(name) else ""
            rows.append((name, kind_in_netlist, f"chain {chain.number} position {position}", "compared", path + polarity))
        for position, name, kind in chain.cells:
            if kind == "lockup":
                described.add(name)
                if not cells.get(name, "").startswith("sg13g2_dll"):
                    errors.append(f"chain {chain.number} position {position}: lockup {name} is not a latch in the netlist")
                rows.append((name, cells.get(name, "-"), f"chain {chain.number} position {position}", "not compared",
                             "lockup latch, transparent while the clock is low, holds no state across a cycle"))

    copied = []
    for name, kind in sorted(cells.items()):
        if name in described:
            continue
        if SCAN_FLOPS.match(kind) and SPARE_FLOP.fullmatch(name):
            rows.append((name, kind, "no chain", "not compared", "spare flop, data tied low and output open, "
                         "no RTL register"))
        elif SCAN_FLOPS.match(kind):
            errors.append(f"scan flop {name} is in no chain of the description")
        elif OTHER_FLOPS.match(kind):
            path = rtl_path(name)
            if name.startswith(TAP):
                rows.append((name, kind, "no chain", "not compared", "TAP, same TCK sequence in both designs"))
            elif kind.startswith("sg13g2_slgcp"):
                rows.append((name, kind, "no chain", "not compared", "host clock gate, drives only the host_clk pad"))
            elif path is None or path in missing:
                errors.append(f"unscanned {kind} {name} has no RTL register to copy into")
            else:
                copied.append((name, path))
                rows.append((name, kind, "no chain", "copied", f"first synchronizer stage, netlist value copied to {path}"))

    if errors:
        for error in errors[:20]:
            print(f"FAIL: {error}")
        print(f"FAIL: {len(errors)} faults in the description against the netlist")
        return 1

    macros = sorted(name for name, kind in cells.items() if kind.startswith("RM_IHPSG13_"))
    with open(args.hooks, "w") as out:
        out.write(f"// Generated by tests/handoff/capture_hooks.py from {args.description} and {args.netlist}.\n")
        out.write(f"localparam int COMPARED = {len(compared)};\n")
        uncompared = sum(1 for row in rows if row[3] == "not compared" and SCAN_FLOPS.match(row[1])
                         and row[2].startswith("chain"))
        out.write(f"localparam int UNCOMPARED = {uncompared};\n")
        out.write("int hook_chain [COMPARED];\nint hook_shift [COMPARED];\nstring hook_name [COMPARED];\n\n")
        out.write("task automatic hook_table();\n")
        for index, (chain, shift, name, _) in enumerate(compared):
            out.write(f"  hook_chain[{index}] = {chain}; hook_shift[{index}] = {shift}; hook_name[{index}] = \"{name}\";\n")
        out.write("endtask\n\n")
        out.write("task automatic rtl_load(input logic value [COMPARED]);\n")
        for index, (_, _, name, path) in enumerate(compared):
            out.write(f"  rtl.{path} = {rtl_value(name, f'value[{index}]')};\n")
        out.write("endtask\n\n")
        out.write("task automatic rtl_read(output logic value [COMPARED]);\n")
        for index, (_, _, name, path) in enumerate(compared):
            out.write(f"  value[{index}] = {rtl_value(name, f'rtl.{path}')};\n")
        out.write("endtask\n\n")
        out.write("task automatic netlist_read(output logic value [COMPARED]);\n")
        for index, (_, _, name, _) in enumerate(compared):
            out.write(f"  value[{index}] = {netlist_reference(name)}.Q;\n")
        out.write("endtask\n\n")
        out.write("task automatic copy_unscanned();\n")
        for name, path in copied:
            out.write(f"  rtl.{path} = {rtl_value(name, netlist_reference(name) + '.Q')};\n")
        out.write("endtask\n\n")
        out.write("task automatic fill_memories();\n")
        for name in macros:
            if cells[name].startswith("RM_IHPSG13_2P"):
                core, array, registers = "i_SRAM_2P_behavioral_bm_bist", "mem_arr", ("dr_a_r", "dr_b_r")
            else:
                core, array, registers = "i_SRAM_1P_behavioral_bm_bist", "memory", ("dr_r",)
            model = f"{netlist_reference(name)}.{core}"
            out.write(f"  foreach ({model}.{array}[word]) {model}.{array}[word] = $urandom;\n")
            for register in registers:
                out.write(f"  {model}.{register} = $urandom;\n")
        out.write("endtask\n\n")
        out.write("task automatic copy_memories();\n")
        for name in macros:
            rtl = "rtl." + name.replace("/", ".")
            if cells[name].startswith("RM_IHPSG13_2P"):
                core = "i_SRAM_2P_behavioral_bm_bist"
                state = ("mem_arr", "dr_a_r", "dr_b_r")
            else:
                core = "i_SRAM_1P_behavioral_bm_bist"
                state = ("memory", "dr_r")
            for variable in state:
                out.write(f"  {rtl}.{core}.{variable} = {netlist_reference(name)}.{core}.{variable};\n")
        out.write("endtask\n")

    with open(args.table, "w") as out:
        out.write("cell\tcell type\tplace\ttreatment\treason or RTL register\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"hooks: {len(compared)} flops compared, {len(copied)} unscanned flops copied, {len(macros)} memories copied, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
