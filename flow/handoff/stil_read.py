import argparse
import contextlib
import io
import os
import sys
import tempfile

try:
    from Semi_ATE.STIL.parsers.STILDumpCompiler import STILDumpCompiler
    from Semi_ATE.STIL.parsers.STILParser import STILParser
except ImportError as error:
    print(f"FAIL: no STIL reader ({error})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    args = parser.parse_args()
    if not os.path.isfile(args.stil):
        print(f"FAIL: missing {args.stil}")
        sys.exit(1)

    # SYNTAX AND SEMANTICS
    messages = io.StringIO()
    with contextlib.redirect_stdout(messages), contextlib.redirect_stderr(messages):
        reader = STILParser(args.stil)
        reader.parse_syntax()
        if reader.err_line == -1:
            reader.parse_semantic()
    if reader.err_line != -1:
        print(messages.getvalue().strip())
        print(f"FAIL: {args.stil} does not read back, error at line {reader.err_line}")
        sys.exit(1)

    # PATTERNS EXPANDED WITH THEIR MACROS AND PROCEDURES
    with tempfile.TemporaryDirectory() as folder:
        messages = io.StringIO()
        with contextlib.redirect_stdout(messages), contextlib.redirect_stderr(messages):
            compiler = STILDumpCompiler(args.stil, expanding_procs=True, is_scan_mem_available=True,
                                        out_folder=folder)
            compiler.compile()
        dumps = [name for name in os.listdir(folder) if name.endswith(".pattern_block")]
        vectors = 0
        for name in dumps:
            with open(os.path.join(folder, name)) as handle:
                vectors += sum(1 for line in handle if line.rstrip().endswith("VECTOR|") or "|VECTOR|" in line)
    if compiler.err_line != -1 or not dumps:
        print(messages.getvalue().strip())
        print(f"FAIL: {args.stil} does not expand, error at line {compiler.err_line}")
        sys.exit(1)
    print(f"PASS: {args.stil} reads back, {len(dumps)} pattern expanded to {vectors} vectors")


if __name__ == "__main__":
    main()
