import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

try:
    from Semi_ATE.STIL.parsers.STILDumpCompiler import STILDumpCompiler
except ImportError as error:
    print(f"FAIL: no STIL reader ({error})")
    sys.exit(1)

# Waveform tables of the protocol and the prefix of their figures in the benches' plusargs
TABLES = {"scan_cycle": "scan", "tap_cycle": "tap"}


class TimingError(Exception):
    pass


# READER
def compile_stil(stil_path, folder):
    """The reader's compiled view of the file, with its patterns expanded into folder."""
    messages = io.StringIO()
    with contextlib.redirect_stdout(messages), contextlib.redirect_stderr(messages):
        compiler = STILDumpCompiler(stil_path, expanding_procs=True, is_scan_mem_available=True, out_folder=folder)
        compiler.compile()
    if compiler.err_line != -1:
        raise TimingError(f"{stil_path} does not expand, error at line {compiler.err_line}:\n"
                          + messages.getvalue().strip())
    return compiler


def femtoseconds_to_ns(text):
    match = re.fullmatch(r"(\d+)fs", str(text))
    if not match:
        raise TimingError(f"time {text!r} not in femtoseconds")
    return int(match.group(1)) / 1e6


def waveform_tables(compiler):
    """Period and the events of every signal's waveform characters, per table, in ns."""
    tables = {}
    for key, period in compiler.wft2period.items():
        name = key.split("::")[-1].strip('"')
        tables[name] = {"period": femtoseconds_to_ns(period), "signals": {}}
    for key, info in compiler.sig_wft2timing.items():
        _, table, signal = (part.strip('"') for part in key.split("::"))
        tables[table]["signals"][signal] = {
            wfc: [(event, femtoseconds_to_ns(time)) for event, time in info.get_timing_for_wfc(wfc)]
            for wfc in info.get_wfcs()}
    return tables


# CYCLE FIGURES
def one_time(times, what, table):
    if len(set(times)) != 1:
        raise TimingError(f"{table}: {what} at {sorted(set(times))} ns, expected one time")
    return times[0]


def cycle_figures(tables, table):
    """Force, strobe, clock rise and fall and period of one table. Every pulsed signal must pulse
    alike, every driven signal change at one time and every strobed one be strobed at one time."""
    if table not in tables:
        raise TimingError(f"no waveform table {table}")
    signals = tables[table]["signals"]
    forces, strobes, pulses = [], [], []
    for signal, waveforms in signals.items():
        for wfc, events in waveforms.items():
            kinds = [event for event, _ in events]
            if wfc == "P":
                if kinds != ["D", "U", "D"] or events[0][1] != 0:
                    raise TimingError(f"{table}: {signal} P is {events}, not low, high, low")
                pulses.append((events[1][1], events[2][1]))
            elif wfc in "01" and kinds in (["D"], ["U"]):
                forces.append(events[0][1])
            elif wfc in "LHT":
                if kinds != ["X", wfc] or events[0][1] != 0:
                    raise TimingError(f"{table}: {signal} {wfc} is {events}, not one strobe")
                strobes.append(events[1][1])
    if not pulses or not forces or not strobes:
        raise TimingError(f"{table}: needs a pulse, a drive and a strobe")
    rise, fall = one_time(pulses, "clock pulses", table)
    figures = {"period": tables[table]["period"], "force": one_time(forces, "inputs change", table),
               "strobe": one_time(strobes, "outputs are strobed", table), "rise": rise, "fall": fall}
    if not 0 <= figures["force"] < figures["strobe"] < rise < fall <= figures["period"]:
        raise TimingError(f"{table}: force {figures['force']}, strobe {figures['strobe']}, pulse {rise} to "
                          f"{fall} ns in {figures['period']} ns; the benches need force < strobe < rise < fall "
                          "<= period")
    return figures


def plusargs(tables):
    words = []
    for table, prefix in TABLES.items():
        for figure, value in cycle_figures(tables, table).items():
            words.append(f"+{prefix}_{figure}_ps={round(value * 1000)}")
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.stil):
        print(f"FAIL: missing {args.stil}")
        sys.exit(1)
    try:
        with tempfile.TemporaryDirectory() as folder:
            words = plusargs(waveform_tables(compile_stil(args.stil, folder)))
    except TimingError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(words) + "\n")
    print(f"tester cycles of {args.stil}: {' '.join(words)}")


if __name__ == "__main__":
    main()
