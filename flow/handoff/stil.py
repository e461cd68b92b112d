import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sources import (SourceError, chip_ports, port_bits, read, read_chains,  # noqa: E402
                             tap_description, tcl_number)

TAP_PINS = ["jtag_trst_n", "jtag_tck", "jtag_tms", "jtag_tdi"]
TESTER_CLOCKS = ["clk_core", "adc_clk"]
TAP_RESET_NS = 100  # minimum low time of jtag_trst_n


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def nanoseconds(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


# TIMING FROM THE CONSTRAINTS
def scan_timing(constraints):
    """Cycle, clock edges, input drive and output strobe of the scan modes, from their constraints."""
    periods = set()
    for mode in ("scan_shift", "scan_capture"):
        path = os.path.join(constraints, f"{mode}.sdc")
        text = read(path)
        core = tcl_number(text, r"^set core_period ([\d.]+)", path)
        adc = tcl_number(text, r"^set adc_period ([\d.]+)", path)
        periods.update([core, adc])
    if len(periods) != 1:
        raise SourceError(f"scan modes run clk_core and adc_clk at different periods {sorted(periods)}")
    period = periods.pop()

    clocks_path = os.path.join(constraints, "clocks.tcl")
    clocks = read(clocks_path)
    for name in TESTER_CLOCKS:
        line = re.search(rf"^create_clock -name {name} .*$", clocks, re.M)
        if not line or "-waveform" in line.group(0):
            raise SourceError(f"{clocks_path}: {name} is not a plain clock rising at 0 with half-period high")
    tap_period = tcl_number(clocks, r"^create_clock -name jtag_tck -period ([\d.]+)", clocks_path)

    ports_path = os.path.join(constraints, "scan_ports.tcl")
    ports = read(ports_path)
    input_max = tcl_number(ports, r"^set_input_delay -clock clk_core -max ([\d.]+) \$tester_inputs", ports_path)
    input_min = tcl_number(ports, r"^set_input_delay -clock clk_core -min ([\d.]+) \$tester_inputs", ports_path)
    output_max = tcl_number(ports, r"^set_output_delay -clock clk_core -max ([\d.]+) \$tester_outputs", ports_path)
    output_min = tcl_number(ports, r"^set_output_delay -clock clk_core -min ([\d.]+) \$tester_outputs", ports_path)

    jtag_path = os.path.join(constraints, "jtag.tcl")
    jtag = read(jtag_path)
    tap_input_max = tcl_number(jtag, r"^set_input_delay -clock jtag_tck -max ([\d.]+) \$jtag_inputs", jtag_path)
    tap_input_min = tcl_number(jtag, r"^set_input_delay -clock jtag_tck -min ([\d.]+) \$jtag_inputs", jtag_path)

    # Inputs change at 0 ns, in the middle of their window after the previous rising edge, so the
    # rising edge falls that much before the end of the cycle. Outputs are strobed in the middle of
    # their window before it.
    rise = period - (input_max + input_min) / 2
    strobe = rise - (output_max - output_min) / 2
    tap_rise = tap_period - (tap_input_max + tap_input_min) / 2
    if not 0 < strobe < rise < period or not 0 < tap_rise < tap_period:
        raise SourceError("the port windows leave no order of drive, strobe and clock edge in one cycle")
    return {
        "period": period, "rise": rise, "fall": (rise + period) / 2, "strobe": strobe,
        "tap_period": tap_period, "tap_rise": tap_rise, "tap_fall": (tap_rise + tap_period) / 2,
    }


def tester_clock_of(constraints):
    """SDC clock name to the tester pin that drives it in the scan modes."""
    text = read(os.path.join(constraints, "clocks.tcl"))
    pins = {name: name for name in TESTER_CLOCKS + ["jtag_tck"]}
    for name, source in re.findall(r"create_generated_clock -name (\w+) -source \[chip_ports (\w+)\]", text):
        pins[name] = source
    return pins


# TAP SEQUENCES
def tap_vectors(tap):
    """TMS and TDI at each TCK rising edge from Test-Logic-Reset to test mode in Run-Test/Idle."""
    vectors = [("0", "0", "Test-Logic-Reset to Run-Test/Idle")]
    vectors += [("1", "0", "Select-DR-Scan"), ("1", "0", "Select-IR-Scan"), ("0", "0", "Capture-IR"),
                ("0", "0", "Shift-IR")]
    code = tap["registers"]["TEST_MODE"]["code"]
    length = tap["ir_length"]
    for bit in range(length):
        last = bit == length - 1
        vectors.append(("1" if last else "0", str((code >> bit) & 1),
                        f"TEST_MODE bit {bit}" + (", to Exit1-IR" if last else "")))
    vectors += [("1", "0", "Update-IR"), ("0", "0", "Run-Test/Idle, instruction TEST_MODE")]
    vectors += [("1", "0", "Select-DR-Scan"), ("0", "0", "Capture-DR"), ("0", "0", "Shift-DR")]
    data_length = tap["registers"]["TEST_MODE"]["length"]
    for bit in range(data_length):
        last = bit == data_length - 1
        vectors.append(("1" if last else "0", "1" if bit == 0 else "0",
                        f"test mode bit {bit}" + (", to Exit1-DR" if last else "")))
    vectors += [("1", "0", "Update-DR"), ("0", "0", "Run-Test/Idle, test mode on")]
    return vectors


# WRITER
def write_stil(chains, ports, tap, timing, clock_pins, source_name):
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    scan_in = [chains[chain]["scan_in"] for chain in sorted(chains)]
    scan_out = [chains[chain]["scan_out"] for chain in sorted(chains)]
    for name in scan_in + TESTER_CLOCKS + TAP_PINS + ["scan_en", "rst_n", "sweep_sync"]:
        if name not in inputs:
            raise SourceError(f"{name} is not an input of the chip")
    for name in scan_out:
        if name not in outputs:
            raise SourceError(f"{name} is not an output of the chip")
    fixed = ["scan_en", "sweep_sync"]
    data_inputs = [name for name in inputs if name not in TESTER_CLOCKS + TAP_PINS + fixed]
    strobed = [name for name in outputs if name.startswith("host_out_")]
    unstrobed = [name for name in outputs if name not in strobed]

    lines = []
    emit = lines.append
    emit(f"// Generated by flow/handoff/stil.py (make handoff-files) from {source_name}, constraints/scan_*.sdc "
         "and rtl/jtag_tap.sv. Do not edit.")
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
    emit(f'  "_clocks" = {group(TESTER_CLOCKS)};')
    emit(f'  "_tap" = {group(TAP_PINS)};')
    emit(f'  "_data_in" = {group(data_inputs)};')
    emit(f'  "_data_out" = {group(strobed)};')
    emit(f'  "_free_out" = {group(unstrobed)};')
    emit("}")
    emit("")

    # TIMING
    # The scan constraints time inputs just after a rising edge and outputs just before the next one,
    # so the rising edge comes late in the cycle. The clock returns low before the cycle
    # ends, which no register minds, since every chain stage takes the rising edge.
    period = nanoseconds(timing["period"])
    rise = nanoseconds(timing["rise"])
    fall = nanoseconds(timing["fall"])
    strobe = nanoseconds(timing["strobe"])
    emit("Timing {")
    emit('  WaveformTable "scan_cycle" {')
    emit(f"    Period {period};")
    emit("    Waveforms {")
    emit("      \"_pi\" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }")
    emit(f'      "_clocks" {{ P {{ \'0ns\' D; {rise} U; {fall} D; }} }}')
    emit(f"      \"_po\" {{ X {{ '0ns' X; }} L {{ '0ns' X; {strobe} L; }} H {{ '0ns' X; {strobe} H; }} "
         f"T {{ '0ns' X; {strobe} T; }} }}")
    emit("    }")
    emit("  }")
    tap_period = nanoseconds(timing["tap_period"])
    tap_rise = nanoseconds(timing["tap_rise"])
    tap_fall = nanoseconds(timing["tap_fall"])
    emit('  WaveformTable "tap_cycle" {')
    emit(f"    Period {tap_period};")
    emit("    Waveforms {")
    emit("      \"_pi\" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }")
    emit(f'      "jtag_tck" {{ P {{ \'0ns\' D; {tap_rise} U; {tap_fall} D; }} }}')
    emit("      \"_po\" { X { '0ns' X; } }")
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
            if pin is None:
                raise SourceError(f"clock {cell['clock']} of {cell['cell']} has no tester pin")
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
    data_in_count = len(data_inputs)
    data_out_count = len(strobed)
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
    emit(f'    V {{ "_data_in" = \\r{data_in_count} #; "_data_out" = \\r{data_out_count} #; "_clocks" = PP; }}')
    emit("  }")
    emit("}")
    emit("")

    # TEST SETUP THROUGH THE TAP
    emit("MacroDefs {")
    emit('  "test_setup" {')
    emit('    W "tap_cycle";')
    emit(f'    C {{ "_pi" = \\r{len(inputs)} 0; "_po" = \\r{len(outputs)} X; "rst_n" = 1; }}')
    reset_cycles = math.ceil(TAP_RESET_NS / timing["tap_period"]) + 1
    emit(f"    // jtag_trst_n low for {reset_cycles} cycles, with clk_core and adc_clk stopped")
    for _ in range(reset_cycles):
        emit('    V { "jtag_trst_n" = 0; "jtag_tck" = 0; "_clocks" = 00; }')
    emit('    V { "jtag_trst_n" = 1; "jtag_tck" = 0; }')
    for tms, tdi, label in tap_vectors(tap):
        emit(f'    V {{ "jtag_tms" = {tms}; "jtag_tdi" = {tdi}; "jtag_tck" = P; }} // {label}')
    emit('    V { "jtag_tms" = 0; "jtag_tdi" = 0; "jtag_tck" = 0; }')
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
    parser.add_argument("--source", required=True, help="name of the layout the chains were traced in")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        chains = read_chains(args.chains)
        text = write_stil(chains, chip_ports(args.chip, "callanish_chip"), tap_description(args.tap),
                          scan_timing(args.constraints), tester_clock_of(args.constraints), args.source)
    except SourceError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"PASS: {len(chains)} chains written to {args.output}")


if __name__ == "__main__":
    main()
