import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import estimator
import interp

TRANSFORM_POINTS = 2048
LENGTHS = (2048, 1600, 1024)
OFFSETS = [-0.5 + step / 40 for step in range(41)]
PEAK_BINS = (211, 517, 846)
POSITION_BOUND = 0.001
PHASE_BOUND = 0.0005
RANGE_BOUND = 0.0005
UNCORRECTED_GAIN = 1 << 11


# Transform of a Hann-windowed cosine scaled into 16-bit bins, as the FFT delivers them
def tone_bins(length, position, phase):
    points = numpy.arange(length)
    window = 0.5 - 0.5 * numpy.cos(2.0 * numpy.pi * points / (length - 1))
    signal = numpy.zeros(TRANSFORM_POINTS)
    signal[:length] = window * numpy.cos(2.0 * numpy.pi * (position * points / TRANSFORM_POINTS + phase))
    spectrum = numpy.fft.fft(signal)
    scale = 24000.0 / numpy.abs(spectrum).max()
    return [(int(round(value.real * scale)), int(round(value.imag * scale))) for value in spectrum]


def turn_error(measured, expected):
    return (measured - expected + 0.5) % 1.0 - 0.5


# Worst errors of the fine position, the record's position, phase and range over a set of tones
def sweep(length, gain_word):
    worst = [0.0, 0.0, 0.0, 0.0]
    for peak_bin in PEAK_BINS:
        for index, offset in enumerate(OFFSETS):
            position = peak_bin + offset
            start_tooth = 150000 + 997 * index
            delay = start_tooth * position / 1024.0
            phase = delay % 1.0
            bins = tone_bins(length, position, phase)
            record, detail = estimator.estimate_detail(bins, 0, 2 * length, length // 2, 0, length, gain_word,
                                                       start_tooth)
            errors = (detail["position_fine"] / 65536.0 - position, record["position"] / 1024.0 - position,
                      turn_error(record["phase"] / 65536.0, phase), record["range"] / 4096.0 - delay)
            worst = [max(old, abs(new)) for old, new in zip(worst, errors)]
    return worst


def main():
    failed = 0
    print("worst errors: position in bins (fine and record), phase in turns, range in cycles")
    print(f"{'L':>6} {'uncorrected':>12} {'fine':>9} {'record':>9} {'phase':>9} {'range':>9}")
    for length in LENGTHS:
        uncorrected = sweep(length, UNCORRECTED_GAIN)[1]
        fine, position, phase, delay = sweep(length, interp.interp_gain(length))
        passed = position <= POSITION_BOUND and phase <= PHASE_BOUND and delay <= RANGE_BOUND
        failed += not passed
        print(f"{length:6d} {uncorrected:12.5f} {fine:9.5f} {position:9.5f} {phase:9.5f} {delay:9.5f}"
              f"  {'ok' if passed else 'FAIL'}")
    print(f"{len(LENGTHS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
