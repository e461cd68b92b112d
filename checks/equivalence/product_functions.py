import re
import sys

# PRODUCTS AS FUNCTIONS
# Each word-level product of the SMT-LIB model becomes an uninterpreted function of the same
# signature. A solver then takes two products of equal operands as equal without bit-blasting the
# multiplier, and an induction step that holds for every function holds for the product too.
DEFINITION = re.compile(r"^(\(define-fun \S+ \(\(state \S+\)\) \(_ BitVec (\d+)\) )\(bvmul ")


def main():
    lines = open(sys.argv[1]).read().split("\n")
    widths, rewritten = set(), []
    for line in lines:
        match = DEFINITION.match(line)
        if match:
            widths.add(int(match.group(2)))
            line = f"{match.group(1)}(product_{match.group(2)} {line[match.end():]}"
        elif "bvmul" in line:
            sys.exit(f"a product inside another term: {line[:120]}")
        rewritten.append(line)
    if not widths:
        sys.exit("no product in the model")
    declarations = [f"(declare-fun product_{width} ((_ BitVec {width}) (_ BitVec {width})) (_ BitVec {width}))"
                    for width in sorted(widths)]
    first = next(index for index, line in enumerate(rewritten)
                 if line.startswith("(") and not line.startswith("(set-"))
    rewritten[first:first] = declarations
    open(sys.argv[2], "w").write("\n".join(rewritten))
    count = sum(1 for line in rewritten if "(product_" in line and not line.startswith("(declare-fun"))
    print(f"{count} products of widths {sorted(widths)} made functions")


if __name__ == "__main__":
    main()
