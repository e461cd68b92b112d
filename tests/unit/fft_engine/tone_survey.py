import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from test_model import errors                    # noqa: E402
from model.twiddle import twiddle_table          # noqa: E402

# Real cosines of random amplitude 200 to 32,767, random phase and random frequency, a quarter of them
# on integer bins, against a double-precision DFT. Prints the largest error and the largest rms error in LSB of
# the block exponent.
TONES = int(sys.argv[1]) if len(sys.argv) > 1 else 400
SEED = int(sys.argv[2]) if len(sys.argv) > 2 else 1

generator = np.random.default_rng(SEED)
twiddles = twiddle_table()
n = np.arange(2048)
worst = (0.0, 0, 0.0, 0)
worst_rms = 0.0
over = 0
for tone in range(TONES):
    amplitude = int(generator.integers(200, 32768))
    frequency = float(generator.integers(1, 1024)) if tone % 4 == 0 else float(generator.uniform(1.0, 1023.0))
    phase = float(generator.uniform(0.0, 2 * np.pi))
    points = np.clip(np.round(amplitude * np.cos(2 * np.pi * frequency * n / 2048 + phase)), -32768, 32767).astype(int)
    largest, rms, exponent = errors(points, 2048, twiddles)
    over += largest > 4.0
    worst_rms = max(worst_rms, rms)
    if largest > worst[0]:
        worst = (largest, amplitude, frequency, exponent)
print('%d tones, seed %d: largest error %.2f LSB (amplitude %d at bin %.2f, exponent %d), %d over 4.0 LSB, '
      'largest rms %.2f LSB' % (TONES, SEED, worst[0], worst[1], worst[2], worst[3], over, worst_rms))
