import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, fail, read_lef_cells, read_verilog  # noqa: E402
from scan_trace import flop_count, trace_all  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain lengths and polarities")
    args = parser.parse_args()

    try:
        netlist = read_verilog(args.netlist, read_lef_cells())
        chains = trace_all(netlist)
    except CheckError as error:
        fail(str(error))

    lengths = [flop_count(stages) for stages, _ in chains]
    words = []
    for chain, ((_, parity), length) in enumerate(zip(chains, lengths)):
        words += [f"+length{chain}={length}", f"+parity{chain}={parity}"]
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(words) + "\n")
    print(f"traced chain lengths {' '.join(map(str, lengths))}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")


if __name__ == "__main__":
    main()
