import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stil_timing import TimingError, compile_stil, cycle_figures, waveform_tables  # noqa: E402

STOPPED = ["clk_core", "adc_clk", "scan_en"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# SET-UP VECTORS FROM THE STIL FILE
# The reader expands the set-up pattern with its macro, so the vectors are those a tester would apply.
def setup_vectors(stil_path):
    with tempfile.TemporaryDirectory() as folder:
        try:
            tables = waveform_tables(compile_stil(stil_path, folder))
            figures = cycle_figures(tables, "tap_cycle")
        except TimingError as error:
            fail(error)
        dumps = [name for name in os.listdir(folder) if name.endswith(".pattern_block")]
        if len(dumps) != 1:
            fail(f"{stil_path} expands to {len(dumps)} patterns, expected the set-up pattern alone")
        with open(os.path.join(folder, dumps[0])) as handle:
            block = handle.read()

    order = re.search(r"^# SIGNALS_ORDER\|(.*)$", block, re.M)
    if not order:
        fail("the expanded pattern names no signal order")
    signals = [name.strip('"') for name in order.group(1).rstrip("|").split("+")]
    vectors = []
    for line in block.splitlines():
        fields = line.split("|")
        if len(fields) > 4 and "VECTOR" in fields[4:]:
            wfcs = fields[3].strip()
            if len(wfcs) != len(signals):
                fail(f"vector {fields[0].strip()} has {len(wfcs)} characters for {len(signals)} signals")
            vectors.append(dict(zip(signals, wfcs)))
    if not vectors:
        fail("the set-up pattern has no vectors")

    # Each row: jtag_trst_n, TCK pulse, TMS and TDI, then whether TDO is compared and its value.
    rows = []
    strobes = 0
    for number, vector in enumerate(vectors):
        for name in STOPPED:
            if vector[name] != "0":
                fail(f"set-up vector {number} drives {name} with '{vector[name]}', it must stay low")
        bits = []
        for name, allowed in (("jtag_trst_n", "01"), ("jtag_tck", "0P"), ("jtag_tms", "01"), ("jtag_tdi", "01")):
            if vector[name] not in allowed:
                fail(f"set-up vector {number} drives {name} with '{vector[name]}'")
            bits.append("1" if vector[name] in "1P" else "0")
        tdo = vector["jtag_tdo"]
        if tdo not in "XLH":
            fail(f"set-up vector {number} compares jtag_tdo with '{tdo}'")
        strobes += tdo != "X"
        rows.append(f"{''.join(bits)} {int(tdo != 'X')} {int(tdo == 'H')}")

    # The TAP pins must change at the cycle's drive time and TCK pulse after it.
    for name in ("jtag_tms", "jtag_tdi", "jtag_trst_n"):
        for state in "01":
            events = tables["tap_cycle"]["signals"].get(name, {}).get(state)
            if events is None or len(events) != 1 or events[0][1] != figures["force"]:
                fail(f"{name} does not change at the drive time of the TAP cycle")
    return rows, strobes, figures


# DATA REGISTERS FROM THE ICL FILE
def registers(icl_path):
    text = open(icl_path).read()
    tap = re.search(r"Module jtag_tap \{(.*?)\n\}", text, re.S)
    if not tap:
        fail(f"no module jtag_tap in {icl_path}")
    body = tap.group(1)
    ir = re.search(r"ScanRegister IR\[(\d+):0\] \{.*?CaptureSource (\d+)'b([01]+);", body, re.S)
    if not ir:
        fail("no instruction register")
    ir_length = int(ir.group(1)) + 1
    lengths = {}
    captures = {}
    for name, msb, block in re.findall(r"ScanRegister (\w+)(?:\[(\d+):0\])? \{(.*?)\}", body, re.S):
        lengths[name] = int(msb) + 1 if msb else 1
        literal = re.search(r"CaptureSource (\d+)'([bh])([0-9A-Fa-f]+);", block)
        if literal:
            captures[name] = int(literal.group(3), 2 if literal.group(2) == "b" else 16)
    mux = re.search(r"ScanMux dr_mux SelectedBy IR\[\d+:0\] \{(.*?)\}", body, re.S)
    if not mux:
        fail("no data register selection")
    rows = []
    for code, name in re.findall(r"\d+'b([01]+) : (\w+)(?:\[0\])?;", mux.group(1)):
        if name not in lengths:
            fail(f"code {code} selects {name}, which is no register")
        known = name in captures
        rows.append(f"{int(code, 2):x} {lengths[name]:x} {int(known)} {captures.get(name, 0):x}")
    if len(rows) != 1 << ir_length:
        fail(f"{len(rows)} codes selected, the instruction register has {1 << ir_length}")
    return rows, ir_length, int(ir.group(3), 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--icl", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    setup, strobes, figures = setup_vectors(args.stil)
    rows, ir_length, ir_capture = registers(args.icl)
    with open(os.path.join(args.folder, "setup.vec"), "w") as handle:
        handle.write("\n".join(setup) + "\n")
    with open(os.path.join(args.folder, "registers.vec"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(args.folder, "plusargs"), "w") as handle:
        handle.write(f"+setup_count={len(setup)} +register_count={len(rows)} +ir_length={ir_length} "
                     f"+ir_capture={ir_capture} " + " ".join(f"+{figure}_ps={round(value * 1000)}"
                                                             for figure, value in figures.items()) + "\n")
    print(f"{len(setup)} set-up vectors with {strobes} TDO strobes, {len(rows)} instruction codes")


if __name__ == "__main__":
    main()
