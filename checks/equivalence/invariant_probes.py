import json
import sys

# PROBES
# An invariants port gold__u_unit__name reads the flattened wire u_unit.name of the gold copy through
# a new output probe__u_unit__name, which the miter keeps out of its compare. The wire itself keeps
# its name, so an output that an invariant reads is still compared.
PREFIXES = ("gold__", "gate__")


def probes(design, side):
    module = design["modules"].get("invariants")
    if module is None:
        sys.exit("no module invariants")
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            sys.exit(f"invariants port {name} is not an input")
        if name.startswith(side + "__"):
            yield name[len(side) + 2:], len(port["bits"])


def main():
    design = json.load(open(sys.argv[1]))
    side, unit = sys.argv[2], sys.argv[3]
    if side + "__" not in PREFIXES:
        sys.exit(f"no side {side}")
    print(f"cd {unit}")
    for name, width in probes(design, side):
        print(f"add -output probe__{name} {width}")
        print(f"connect -set probe__{name} {name.replace('__', '.')}")
    print("cd ..")


if __name__ == "__main__":
    main()
