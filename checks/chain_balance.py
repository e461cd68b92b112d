import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, fail, read_file, read_lef_cells, read_verilog  # noqa: E402
from scan_trace import CHAINS, flop_count, kind_of, trace_all  # noqa: E402

# First-stage register of each synchronizer wrapper
FIRST_STAGE = {"sync_2ff": "meta", "reset_sync": "stage"}


def instance_names(rtl_dir, module):
    pattern = re.compile(rf"^\s*{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
    names = set()
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        names.update(pattern.findall(read_file(path)))
    return names


def synchronizer_stages(rtl_dir):
    stages = {}
    for module, register in FIRST_STAGE.items():
        source = read_file(os.path.join(rtl_dir, f"{module}.sv"))
        if not re.search(rf"^\s*{register}\s*<=", source, re.M):
            raise CheckError(f"{module}.sv no longer assigns a register {register}")
        for name in instance_names(rtl_dir, module):
            stages[name] = register
    if not stages:
        raise CheckError(f"no synchronizer instances found in {rtl_dir}")
    return stages


def is_first_stage(instance, stages):
    parts = instance.split("/")
    if len(parts) < 2 or parts[-2] not in stages:
        return False
    return re.match(rf"^{stages[parts[-2]]}(\[\d+\])?(\$\S*)?$", parts[-1]) is not None


CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def tree_of(netlist, root):
    """A clock gate's branch belongs to the tree of the gate's own clock, as chain stitching takes it."""
    for _ in range(8):
        gate, _, rest = root.partition("/GCLK")
        if gate not in netlist.instances or not CLOCK_GATE.match(netlist.instances[gate][0]):
            return root
        net = netlist.instances[gate][1].get("CLK")
        inverted = rest.strip() == "inverted"
        for _ in range(64):
            driver = netlist.drivers.get(net) if net else None
            if driver is None:
                return f"undriven clock of {gate}"
            source, pin = driver
            if source is None:
                root = pin
                break
            source_cell, source_pins = netlist.instances[source]
            if kind_of(source_cell) not in ("buffer", "inverter"):
                root = f"{source}/{pin}"
                break
            inverted ^= kind_of(source_cell) == "inverter"
            net = source_pins.get("A")
        root = f"{root} inverted" if inverted else root
    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of the stitched layout")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--table", help="write the traced chains here")
    args = parser.parse_args()

    try:
        cells = read_lef_cells()
        netlist = read_verilog(args.netlist, cells)
        stages = synchronizer_stages(args.rtl)
        tap_names = instance_names(args.rtl, "jtag_tap")
        if len(tap_names) != 1:
            raise CheckError(f"expected one jtag_tap instance in {args.rtl}, found {len(tap_names)}")
        tap = tap_names.pop()
        chains = trace_all(netlist)
    except CheckError as error:
        fail(str(error))

    errors = []
    lengths = [flop_count(stages_of) for stages_of, _ in chains]
    latches = [len(stages_of) - length for (stages_of, _), length in zip(chains, lengths)]

    # LENGTHS
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # CLOCK TREES AND LOCKUP LATCHES
    for chain, (chain_stages, _) in enumerate(chains):
        previous_root = None
        latch_root = None
        for kind, instance, _, root in chain_stages:
            root = tree_of(netlist, root)
            if kind == "latch":
                if previous_root is None:
                    errors.append(f"chain {chain}: lockup latch {instance} before the first flop")
                elif root != previous_root:
                    errors.append(f"chain {chain}: lockup latch {instance} is clocked by {root}, "
                                  f"not by the tree of the flop before it ({previous_root})")
                latch_root = root
                continue
            if previous_root is not None and root != previous_root and latch_root != previous_root:
                errors.append(f"chain {chain}: {instance} on {root} follows a flop on {previous_root} "
                              f"with no lockup latch")
            if tap in instance.split("/"):
                errors.append(f"chain {chain}: TAP flop {instance} is in the chain")
            previous_root = root
            latch_root = None

        # CHAIN END
        flops = [stage for stage in chain_stages if stage[0] == "flop"]
        if flops and is_first_stage(flops[-1][1], stages):
            errors.append(f"chain {chain} ends on the synchronizer first stage {flops[-1][1]}")

    # SCAN FLOPS OUTSIDE THE CHAINS
    # Spare flops stay out of the chains, and one in a chain is an error too.
    chained = {stage[1] for chain_stages, _ in chains for stage in chain_stages}
    spare = re.compile(r"spare_\d+_flop$")
    outside = sorted(name for name, (cell, _) in netlist.instances.items()
                     if kind_of(cell) == "flop" and name not in chained and not spare.match(name))
    if outside:
        errors.append(f"{len(outside)} scan flops are in no chain, first {outside[0]}")
    chained_spares = sorted(name for name in chained if spare.match(name))
    if chained_spares:
        errors.append(f"{len(chained_spares)} spare flops are in a chain, first {chained_spares[0]}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("chain\tposition\tkind\tcell\tparity\tclock_root\n")
            for chain, (chain_stages, _) in enumerate(chains):
                for position, (kind, instance, parity, root) in enumerate(chain_stages):
                    table.write(f"{chain}\t{position}\t{kind}\t{instance}\t{parity}\t{root}\n")

    trees = len({stage[3] for chain_stages, _ in chains for stage in chain_stages})
    print(f"chains {CHAINS}, flops {sum(lengths)}, lengths {' '.join(map(str, lengths))}, "
          f"lockup latches {sum(latches)}, clock trees {trees}, synchronizer instances {len(stages)}")
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)
    print("PASS: chain balance")


if __name__ == "__main__":
    main()
