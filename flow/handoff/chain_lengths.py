import argparse
import contextlib
import io
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from handoff_sources import SUMMARY  # noqa: E402

try:
    from lark import Tree
    from Semi_ATE.STIL.parsers.STILParser import STILParser
except ImportError as error:
    print(f"FAIL: no STIL reader ({error})")
    sys.exit(1)

# Rules of the reader's grammar for a scan chain and its statements
CHAIN_RULE = "b_scan_structures__scan_chains"
ITEM_RULES = {"name": "b_scan_structures__scan_chain_name", "length": "b_scan_structures__scan_length",
              "scan_in": "b_scan_structures__scan_in", "scan_out": "b_scan_structures__scan_out"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def description_chains(path):
    """Pins, length and lockup latches of each chain, from the description's summary lines."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = SUMMARY.fullmatch(line)
            if match:
                chain, scan_in, scan_out, length, lockups = match.groups()
                chains[f"chain_{chain}"] = {"scan_in": scan_in, "scan_out": scan_out, "length": int(length),
                                            "lockups": int(lockups)}
            elif line.startswith("# chain "):
                fail(f"{path}:{number}: unread chain summary {line!r}")
    if not chains:
        fail(f"no chain summary in {path}")
    return chains


def statement_value(block, rule):
    """Last token of the chain's statement of that rule, unquoted, or None if the chain has none."""
    found = [node for node in block.iter_subtrees() if node.data == rule]
    if len(found) != 1:
        return None
    token = found[0].children[-1]
    return str(token).strip('"')


def protocol_chains(path):
    """ScanLength, ScanIn and ScanOut of each ScanChain, as the STIL reader parses them."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    reader = STILParser(path)
    messages = io.StringIO()
    with contextlib.redirect_stdout(messages), contextlib.redirect_stderr(messages):
        tree = reader.parse_syntax()
    if reader.err_line != -1 or not isinstance(tree, Tree):
        print(messages.getvalue().strip())
        fail(f"{path} does not parse, error at line {reader.err_line}")
    chains = {}
    for block in tree.iter_subtrees_topdown():
        if block.data != CHAIN_RULE:
            continue
        entry = {key: statement_value(block, rule) for key, rule in ITEM_RULES.items()}
        if entry["name"] is None or entry["name"] in chains:
            fail(f"{path}: a ScanChain without a name or with a repeated one")
        if entry["length"] is not None:
            entry["length"] = int(entry["length"])
        chains[entry.pop("name")] = entry
    if not chains:
        fail(f"no ScanChain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("protocol")
    args = parser.parse_args()
    described = description_chains(args.description)
    protocol = protocol_chains(args.protocol)

    problems = []
    for name in sorted(set(described) | set(protocol)):
        if name not in protocol:
            problems.append(f"{name} is in the description and not in the protocol")
            continue
        if name not in described:
            problems.append(f"{name} is in the protocol and not in the description")
            continue
        chain, stil = described[name], protocol[name]
        if chain["length"] != stil["length"]:
            problems.append(f"{name.replace('_', ' ')}: the description gives length {chain['length']}, "
                            f"the protocol ScanLength {stil['length']}")
        for pin in ("scan_in", "scan_out"):
            if chain[pin] != stil[pin]:
                problems.append(f"{name.replace('_', ' ')}: {pin} {chain[pin]} in the description, {stil[pin]} in "
                                "the protocol")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)

    for name, chain in sorted(described.items(), key=lambda item: int(item[0].split("_")[1])):
        print(f"{name.replace('_', ' ')}: length {chain['length']} shift cycles, ScanLength "
              f"{protocol[name]['length']}, {chain['lockups']} lockup latches")
    print(f"PASS: the {len(described)} chain lengths of {args.description} are the ScanLength of {args.protocol}")


if __name__ == "__main__":
    main()
