import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model.fft import fft
from model.twiddle import twiddle_table

# Largest error allowed against a double-precision DFT, in units of the block exponent's LSB
MAX_ERROR_LSB = 4.0
RMS_ERROR_LSB = 1.0


def tone_case(amplitude, frequency, point_count, phase=0.3):
    n = np.arange(2048)
    points = np.round(amplitude * np.cos(2 * np.pi * frequency * n / 2048 + phase))
    points = np.clip(points, -32768, 32767).astype(int)
    points[point_count:] = 0
    return points


def errors(points, point_count, twiddles):
    bins, exponent, _ = fft([int(p) for p in points], point_count, twiddles)
    reference = np.fft.fft(points.astype(float))
    scaled = np.array([complex(real, imag) for real, imag in bins]) * 2.0 ** exponent
    error = np.abs(scaled - reference) / 2.0 ** exponent
    return error.max(), np.sqrt(np.mean(error ** 2)), exponent


def test_tones_against_dft():
    twiddles = twiddle_table()
    results = []
    for amplitude, frequency, point_count in [(30000, 100.3, 2048), (2000, 333.7, 1800),
                                              (200, 12.0, 2048), (32767, 511.5, 1600), (9000, 1000.25, 2000)]:
        points = tone_case(amplitude, frequency, point_count)
        worst, rms, exponent = errors(points, point_count, twiddles)
        results.append((amplitude, frequency, point_count, exponent, worst, rms))
        print('tone %6d at bin %7.2f, P %4d: exponent %2d, error max %.2f LSB, rms %.2f LSB'
              % (amplitude, frequency, point_count, exponent, worst, rms))
    return [r for r in results if r[4] > MAX_ERROR_LSB or r[5] > RMS_ERROR_LSB]


def test_stale_points_ignored():
    twiddles = twiddle_table()
    points = tone_case(10000, 50.5, 1500)
    stale = points.copy()
    stale[1500:] = 12345
    first = fft([int(p) for p in points], 1500, twiddles)
    second = fft([int(p) for p in stale], 1500, twiddles)
    return first == second


def test_peak_bin():
    twiddles = twiddle_table()
    points = tone_case(20000, 300.0, 2048)
    bins, _, _ = fft([int(p) for p in points], 2048, twiddles)
    magnitudes = [real * real + imag * imag for real, imag in bins[:1024]]
    return magnitudes.index(max(magnitudes)) == 300


if __name__ == '__main__':
    passed = 0
    failed = 0
    misses = test_tones_against_dft()
    for check in [not misses, test_stale_points_ignored(), test_peak_bin()]:
        if check:
            passed += 1
        else:
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)
