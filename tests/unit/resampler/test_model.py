import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from resampler import farrow, resample, window_coefficient   # noqa: E402
from window import window_table                              # noqa: E402

LIMIT_VALUE = 1.0        # interpolated value, in units of 2**-16 of full scale
LIMIT_POINT = 1.0        # windowed point, in Q1.15 LSB


def lagrange(samples, mu, taps):
    offset = (taps - 1) // 2
    total = 0.0
    for j in range(taps):
        weight = 1.0
        for l in range(taps):
            if l != j:
                weight *= (mu - (l - offset)) / (j - l)
        total += weight * samples[j]
    return total


def smooth_sweep(rng, length):
    phase = rng.uniform(0, 2 * math.pi)
    samples = [int(round(6000 * math.sin(2 * math.pi * n / 37.0 + phase)
                         + 1500 * math.sin(2 * math.pi * n / 211.0))) for n in range(length)]
    words = [(s & 0x3FFF) | ((1 << 28) if n == 0 else 0) for n, s in enumerate(samples)]
    return samples, words


def main():
    rng = random.Random(5)
    passed = failed = 0
    for taps in range(2, 7):
        worst = 0.0
        for _ in range(5000):
            samples = [rng.randint(-8192, 8191) for _ in range(taps)]
            mu = rng.randint(0, 255)
            error = abs(farrow(samples, mu, taps) - 8 * lagrange(samples, mu / 256, taps))
            worst = max(worst, error)
        ok = worst <= LIMIT_VALUE
        passed += ok
        failed += not ok
        print(f"taps {taps}: interpolation error up to {worst:.3f} LSB of 2**-16")

        length = 3000
        samples, words = smooth_sweep(rng, length)
        markers = sorted(rng.sample(range(400, 256 * (length - 10)), 400))
        events = [(1, 0)] + [(0, t) for t in markers] + [(1, 0)]
        table = window_table(700)
        sweep = resample(words + [1 << 28], events, table, 700, taps)[0]
        offset = (taps - 1) // 2
        worst = 0.0
        for (index, value), time in zip(sweep["points"], point_times(markers)):
            n, mu = time >> 8, (time & 0xFF) / 256
            window = [samples[i] if 0 <= i < length else 0 for i in range(n - offset, n - offset + taps)]
            reference = lagrange(window, mu, taps) * 4 * window_coefficient(table, 700, index) / 65536
            worst = max(worst, abs(value - reference))
        ok = worst <= LIMIT_POINT and len(sweep["points"]) == 798
        passed += ok
        failed += not ok
        print(f"taps {taps}: windowed point error up to {worst:.3f} LSB of Q1.15")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def point_times(markers):
    times = []
    for k in range(len(markers) - 1):
        times.append(markers[k])
        times.append(min((markers[k] + markers[k + 1]) >> 1, markers[k] + (128 << 8)))
    return times


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
