#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_IN = re.compile(r"^adc_data\[(\d)\]$")
SCAN_OUT = re.compile(r"^host_out_data\[(\d)\]$")
HEADER = re.compile(r"^#\s*chain\s+(\d+)\s+scan_in\s+(\S+)\s+scan_out\s+(\S+)\s+length\s+(\d+)\s+lockups\s+(\d+)\s*$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class DescriptionError(Exception):
    pass


class Chain:
    def __init__(self, number):
        self.number = number
        self.scan_in = None
        self.scan_out = None
        self.length = None  # shift cycles, one per flop
        self.cells = []  # (position, name, kind)

    def flops(self):
        return [cell for cell in self.cells if cell[2] == "flop"]


def read_description(path):
    """Both forms are read: the hand-off description with '# chain' lines and a kind column, and the
    flow's stitching table, whose header row names the columns and whose lockups show in clock_tree."""
    chains = {}
    columns = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = HEADER.match(line)
            if match:
                chain = chains.setdefault(int(match.group(1)), Chain(int(match.group(1))))
                chain.scan_in, chain.scan_out, chain.length = match.group(2), match.group(3), int(match.group(4))
            elif re.match(r"#\s*chain\s", line):
                raise DescriptionError(f"{path}:{number}: unread chain line {line!r}")
            continue
        fields = line.split("\t")
        if columns is None and fields[0] == "chain":
            columns = fields
            continue
        if columns is None:
            columns = ["chain", "position", "cell", "kind", "clock", "edge", "tree"]
        if len(fields) != len(columns):
            raise DescriptionError(f"{path}:{number}: {len(fields)} fields where {len(columns)} are expected")
        row = dict(zip(columns, fields))
        try:
            chain_number, position = int(row["chain"]), int(row["position"])
        except ValueError:
            raise DescriptionError(f"{path}:{number}: chain or position is not a number")
        name = row["cell"].replace("\\", "")
        if "kind" in row:
            kind = row["kind"]
        else:
            kind = "lockup" if row.get("clock_tree") == "lockup" else "flop"
        if kind not in ("flop", "lockup"):
            raise DescriptionError(f"{path}:{number}: kind '{kind}' is neither flop nor lockup")
        chains.setdefault(chain_number, Chain(chain_number)).cells.append((position, name, kind))

    if not chains:
        raise DescriptionError(f"{path}: no chain found")
    for chain in chains.values():
        chain.cells.sort()
        positions = [cell[0] for cell in chain.cells]
        if positions != list(range(len(positions))):
            raise DescriptionError(f"chain {chain.number}: positions are not 0 to {len(positions) - 1} without gaps")
        # The stitching table has no chain lines, so its chains take the interface's scan pins.
        if chain.scan_in is None:
            chain.scan_in = f"adc_data[{chain.number}]"
            chain.scan_out = f"host_out_data[{chain.number}]"
            chain.length = len(chain.flops())
    names = [cell[1] for chain in chains.values() for cell in chain.cells]
    if len(set(names)) != len(names):
        raise DescriptionError("a cell is listed twice")
    return [chains[number] for number in sorted(chains)]


def pin_index(pattern, port, chain):
    match = pattern.match(port)
    if not match:
        raise DescriptionError(f"chain {chain.number}: port {port} is not a scan pin of the interface")
    return int(match.group(1))


def shift_arguments(chains):
    """Plusargs of the shift and capture benches. The length is in shift cycles, since a lockup latch
    is open while the clock is low and adds no cycle."""
    words = [f"+chains={len(chains)}"]
    for chain in chains:
        lockups = len(chain.cells) - len(chain.flops())
        words += [
            f"+scan_in{chain.number}={pin_index(SCAN_IN, chain.scan_in, chain)}",
            f"+scan_out{chain.number}={pin_index(SCAN_OUT, chain.scan_out, chain)}",
            f"+length{chain.number}={chain.length}",
            f"+lockups{chain.number}={lockups}",
        ]
    return words


def rtl_path(name):
    """Netlist flop name to RTL register: drop the synthesis suffix and use dots for the hierarchy."""
    base = SUFFIX.sub("", name)
    if base == name:
        return None
    parts = base.split("/")
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("--plusargs", help="file for the shift plusargs")
    args = parser.parse_args()

    try:
        chains = read_description(args.description)
        words = shift_arguments(chains)
    except DescriptionError as error:
        print(f"FAIL: {error}")
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(words) + "\n")
    summary = ", ".join(f"{chain.number}: {chain.length} ({len(chain.cells) - len(chain.flops())} lockups)" for chain in chains)
    print(f"chains {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
