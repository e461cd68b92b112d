import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "checks"))
from handoff_sources import SourceError, read_chains  # noqa: E402
from netlist import CheckError, read_lef_cells, read_verilog  # noqa: E402
from scan_trace import trace_all  # noqa: E402

KINDS = {"flop": "flop", "latch": "lockup"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# The chain table comes from the timer's view of the layout. The scan checks trace a netlist
# written from the same layout with their own reader, and both must give the same stages in the
# same order, with the same clock-tree roots and inversions.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        chains = read_chains(args.table)
        traced = trace_all(read_verilog(args.netlist, read_lef_cells()))
    except (SourceError, CheckError) as error:
        fail(str(error))

    if sorted(chains) != list(range(len(traced))):
        fail(f"the table has chains {sorted(chains)}, the netlist {len(traced)}")
    stages = 0
    for chain, (netlist_stages, out_parity) in enumerate(traced):
        rows = chains[chain]["cells"]
        if len(rows) != len(netlist_stages):
            fail(f"chain {chain}: {len(rows)} stages in the table, {len(netlist_stages)} in the netlist")
        for row, (kind, instance, parity, root) in zip(rows, netlist_stages):
            seen = (row["cell"], row["kind"], row["tree"], row["inverted"])
            expected = (instance, KINDS.get(kind, kind), root, bool(parity))
            if seen != expected:
                fail(f"chain {chain} position {row['position']}: table {seen}, netlist {expected}")
        if chains[chain]["scan_out_inverted"] != bool(out_parity):
            fail(f"chain {chain}: scan-out inversion differs")
        stages += len(rows)
    print(f"PASS: {stages} stages in {len(traced)} chains agree with the netlist trace")


if __name__ == "__main__":
    main()
