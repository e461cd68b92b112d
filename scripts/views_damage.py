#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

VIEW_FILES = ["callanish.gds", "callanish.lef", "callanish.v", "liberty_func.sdc"] + \
    [f"{grade}_{mode}.sdc" for grade in ("callanish", "callanish_125")
     for mode in ("func", "scan_shift", "scan_capture", "bist")] + \
    [f"callanish_{corner}.{kind}" for corner in ("slow", "typ", "fast") for kind in ("spef", "lib")]


def edit(path, change):
    text = open(path).read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        sys.exit(f"damage left {path} unchanged")
    open(path, "w").write(changed)


def block(text, start, end):
    first = text.index(start)
    return text[:first] + text[text.index(end, first) + len(end):]


def replace_once(old, new):
    def change(text):
        if old not in text:
            sys.exit(f"damage: {old!r} not found")
        return text.replace(old, new, 1)
    return change


def liberty_pin(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    sys.exit(f"damage: pin {pin} not closed")


def raise_first_setup(pin, step):
    def change(text):
        start, end = liberty_pin(text, pin)
        body = text[start:end]
        timing = body.index("timing_type : setup_rising;")
        values = body.index('values("', timing) + len('values("')
        number = re.match(r"[-\d.]+", body[values:]).group(0)
        body = body[:values] + f"{float(number) + step:.5f}" + body[values + len(number):]
        return text[:start] + body + text[end:]
    return change


def unrelate(pin):
    def change(text):
        start, end = liberty_pin(text, pin)
        body = re.sub(r'related_pin : "\w+";', 'related_pin : "rst_n";', text[start:end])
        return text[:start] + body + text[end:]
    return change


def swap_pad_inputs(first, second):
    def change(text):
        pattern = r"(sg13g2_IOPadOut\w+ {name} \((?:[^;]*?)\.c2p\()([^()]*)(\))"
        one = re.search(pattern.format(name=first), text)
        two = re.search(pattern.format(name=second), text)
        if not one or not two:
            sys.exit("damage: output pads not found")
        for match, net in sorted(((one, two.group(2)), (two, one.group(2))), key=lambda item: -item[0].start()):
            text = text[:match.start(2)] + net + text[match.end(2):]
        return text
    return change


def port_net_block(text):
    first = text.index("*D_NET")
    return text[:first] + "*D_NET *5 1.5\n*CONN\n*P adc_clk I\n*I u_pad_adc_clk:pad I\n*CAP\n1 *5 1.5\n*END\n\n" + text[first:]


def header_only(text):
    return text[:text.index("*D_NET")]


def without_drivers(text):
    return "".join(line for line in text.splitlines(True) if not line.startswith("set_driving_cell"))


def drop_figure(source, target, figure):
    report = json.load(open(source))
    if figure not in report.get("figures", {}):
        sys.exit(f"damage: {source} has no {figure}")
    del report["figures"][figure]
    json.dump(report, open(target, "w"), indent=1)


ADC_DELAY = "set_input_delay 4.5000 -clock [get_clocks {adc_clk}] -clock_fall -max -add_delay [get_ports {adc_data[6]}]"

# CASES
# name, checks to run, damage, expected message
CASES = [
    ("lef_missing_port", "lef", ("callanish.lef", lambda t: block(t, "  PIN jtag_tdo\n", "  END jtag_tdo\n")),
     "signal port jtag_tdo missing"),
    ("lef_direction", "lef", ("callanish.lef", replace_once("PIN host_clk\n    DIRECTION OUTPUT", "PIN host_clk\n    DIRECTION INPUT")),
     "port host_clk has direction INPUT"),
    ("lef_supply", "lef", ("callanish.lef", lambda t: block(t, "  PIN IOVSS\n", "  END IOVSS\n")),
     "supply pin IOVSS missing"),
    ("lef_unparsed", "lef", ("callanish.lef", replace_once("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  SPACING 2 ;")),
     "unparsed line"),
    ("lef_no_obstruction", "lef", ("callanish.lef", lambda t: block(t, "  OBS\n", "  END\n")),
     "missing section OBS"),
    ("gds_cut", "lef,gds", ("callanish.gds", None), "differs from"),
    ("netlist_fill", "netlist", ("callanish.v", replace_once("endmodule", " sg13g2_fill_2 extra_fill ();\nendmodule")),
     "cells without a function"),
    ("netlist_unparsed", "netlist", ("callanish.v", replace_once("endmodule", " always @(posedge clk_core) extra <= 1'b0;\nendmodule")),
     "unparsed"),
    ("netlist_missing", "netlist", ("callanish.v", "remove"), "missing file"),
    ("spef_port_net", "spef", ("callanish_slow.spef", port_net_block), "port net adc_clk carries a block"),
    ("spef_corner", "spef", ("callanish_fast.spef", replace_once("*C_UNIT 0.88 PF", "*C_UNIT 1 PF")),
     "expected 0.88 PF for the fast corner"),
    ("spef_no_nets", "spef", ("callanish_typ.spef", header_only), "missing section *D_NET"),
    ("sdc_input_delay", "sdc --modes func",
     ("callanish_func.sdc", replace_once(ADC_DELAY, ADC_DELAY.replace("4.5000", "5.0000"))),
     "callanish_func.sdc: setup_slack_func_slow_1p08V_125C_ns is"),
    ("sdc_unparsed", "sdc --modes scan_shift",
     ("callanish_scan_shift.sdc", lambda t: t + "set_clock_jitter 0.1 [all_clocks]\n"), "SDC callanish_scan_shift.sdc"),
    ("sdc_timeout", "sdc --modes bist --timeout 2", None, "timed out after 2 s"),
    ("report_no_figure", "sdc --modes func", ("report", "hold_slack_func_fast_1p32V_m40C_ns"),
     "no figure hold_slack_func_fast_1p32V_m40C_ns"),
    ("sdc_125_input_delay", "sdc --modes func",
     ("callanish_125_func.sdc", replace_once(ADC_DELAY, ADC_DELAY.replace("4.5000", "5.0000"))),
     "callanish_125_func.sdc: setup_slack_func_slow_1p08V_125C_ns is"),
    ("sdc_125_grade", "sdc --modes bist", ("callanish_125_bist.sdc", "callanish_bist.sdc"),
     "callanish_125_bist.sdc times clk_core at 8.51 ns"),
    ("sdc_125_scan_grade", "sdc --modes scan_shift", ("callanish_125_scan_shift.sdc", "callanish_scan_shift.sdc"),
     "callanish_125_scan_shift.sdc bounds its clock crossings at [8.51] ns"),
    ("sdc_125_missing", "sdc --modes scan_capture", ("callanish_125_scan_capture.sdc", "remove"),
     "callanish_125_scan_capture.sdc"),
    ("report_125_no_figure", "sdc --modes scan_shift", ("report_125", "setup_slack_scan_shift_slow_1p08V_125C_ns"),
     "no figure setup_slack_scan_shift_slow_1p08V_125C_ns"),
    ("report_125_missing", "sdc --modes func", ("report_125", None), "report_125.json"),
    ("liberty_arc", "liberty", ("callanish_slow.lib", raise_first_setup("adc_data[0]", 2.0)),
     "adc_data[0] setup_rising against adc_clk"),
    ("liberty_no_clock", "liberty", ("callanish_typ.lib", unrelate("host_in_valid")),
     "budgeted port host_in_valid has no arc to a clock"),
    ("liberty_missing_port", "liberty", ("callanish_fast.lib", replace_once('pin("jtag_tdi")', 'pin("jtag_tdx")')),
     "signal port jtag_tdi missing"),
    ("liberty_driver", "liberty",
     ("liberty_func.sdc", lambda t: t + "set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {jtag_tdi}]\n"),
     "keep set_driving_cell"),
    ("liberty_grade", "liberty", ("liberty_func.sdc", "callanish_func.sdc"),
     "the models' constraints time clk_core at 8.51 ns"),
    ("liberty_unparsed", "liberty", ("callanish_slow.lib", replace_once("  cell (", "  cell ! (")), "unparsed"),
    ("netlist_equivalence", "equivalence",
     ("callanish.v", swap_pad_inputs("u_pad_host_out_valid", "u_pad_host_out_data_0")), "FAIL functional: exit"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", required=True,
                        help="read-back command without --views, --work, --only and the reports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--report-125", required=True)
    parser.add_argument("--equivalence", required=True, help="equivalence command, given VIEWS_DIR and a folder")
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    for name in VIEW_FILES:
        if not os.path.isfile(os.path.join(args.views, name)):
            print(f"missing good view {name}")
            print("0 passed, 1 failed")
            return 1

    passed = failed = 0

    # UNDAMAGED COPY
    # Both grades' SDCs must read back against their reports as they are, so that a rejected SDC
    # or report case below is rejected for its own fault.
    if not args.only:
        control = os.path.join(args.out, "undamaged")
        shutil.rmtree(control, ignore_errors=True)
        command = shlex.split(args.check) + ["--report", args.report, "--report-125", args.report_125,
                                            "--views", args.views, "--work", f"{control}/work", "--only", "sdc"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        os.makedirs(control, exist_ok=True)
        open(os.path.join(control, "output.txt"), "w").write(result.stdout)
        if result.returncode == 0:
            passed += 1
            print("ACCEPTED undamaged SDCs of both grades")
        else:
            failed += 1
            print(f"NOT ACCEPTED undamaged SDCs: exit {result.returncode}; see {control}/output.txt")

    for name, checks, damage, expected in CASES:
        if args.only and name not in args.only.split(","):
            continue
        case = os.path.join(args.out, name)
        shutil.rmtree(case, ignore_errors=True)
        os.makedirs(case)
        for view in VIEW_FILES:
            os.symlink(os.path.abspath(os.path.join(args.views, view)), os.path.join(case, view))
        reports = {"report": args.report, "report_125": args.report_125}
        if damage is not None and damage[0] in reports:
            kind, figure = damage
            reports[kind] = os.path.join(case, f"{kind}.json")
            if figure is not None:
                drop_figure(getattr(args, kind), reports[kind], figure)
        elif damage is not None:
            view, change = damage
            path = os.path.join(case, view)
            if change == "remove":
                os.remove(path)
            elif change is None:
                os.remove(path)
                with open(os.path.join(args.views, view), "rb") as source, open(path, "wb") as target:
                    target.write(source.read(1 << 20))
            elif isinstance(change, str):
                os.remove(path)
                text = open(os.path.join(args.views, change)).read()
                open(path, "w").write(without_drivers(text) if view == "liberty_func.sdc" else text)
            else:
                edit(path, change)

        if checks == "equivalence":
            command = shlex.split(args.equivalence) + [f"VIEWS_DIR={case}", f"VIEWS_EQUIVALENCE_DIR={case}/eq"]
        else:
            command = shlex.split(args.check) + ["--report", reports["report"], "--report-125", reports["report_125"],
                                                 "--views", case, "--work", f"{case}/work",
                                                 "--only"] + shlex.split(checks)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = result.stdout
        open(os.path.join(case, "output.txt"), "w").write(output)
        lines = [line for line in output.split("\n") if expected in line]
        if result.returncode != 0 and lines:
            passed += 1
            print(f"REJECTED {name}: {lines[0][:200]}")
        else:
            failed += 1
            print(f"NOT REJECTED {name}: exit {result.returncode}, expected {expected!r}; see {case}/output.txt")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
