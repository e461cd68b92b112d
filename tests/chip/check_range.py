import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import host  # noqa: E402
import make_cases  # noqa: E402
import scene  # noqa: E402

BIN_TOLERANCE = 0.01                # bins
RANGE_TOLERANCE = 0.01              # optical cycles of the first tooth


def main():
    passed = 0
    failed = 0

    # Chain against the simulated delay, every committed case
    for number in range(len(make_cases.SLOTS)):
        sweep = make_cases.slot_scene(number)
        record = make_cases.slot_record(number)
        fields = host.parse_frames(record)[0]
        bin_error = fields["position"] / 1024.0 - scene.true_bin(sweep)
        range_error = fields["range"] / 4096.0 - scene.true_range(sweep)
        teeth_ok = fields["teeth"] == make_cases.SLOTS[number][0]
        ok = abs(bin_error) <= BIN_TOLERANCE and abs(range_error) <= RANGE_TOLERANCE and teeth_ok and fields["flags"] == 0
        print(f"slot {number}: {fields['teeth']} teeth, bin error {bin_error:+.4f}, range error {range_error:+.5f} cycles"
              f" {'ok' if ok else 'FAIL'}")
        passed += ok
        failed += not ok

    # The linear slot's only searched bin that is not zero is bin 1,023
    bins, exponent = make_cases.slot_transform(make_cases.LINEAR_SLOT)
    searched = [k for k in range(1, 1024) if bins[k] != (0, 0)]
    ok = searched == [1023]
    print(f"slot {make_cases.LINEAR_SLOT}: searched bins not zero {searched[:8]}{' ...' if len(searched) > 8 else ''}"
          f" of {len(searched)}, exponent {exponent} {'ok' if ok else 'FAIL'}")
    passed += ok
    failed += not ok

    # Committed files equal the generator's output
    expected = [int.from_bytes(make_cases.slot_record(n), "little") for n in range(len(make_cases.SLOTS))]
    with open(os.path.join(make_cases.CASES, "records.hex")) as handle:
        committed = [int(line, 16) for line in handle if not line.startswith("//")]
    ok = committed == expected
    print(f"records.hex matches the chain: {'ok' if ok else 'FAIL'}")
    passed += ok
    failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
