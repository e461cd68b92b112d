import numpy as np

SWEEP_SAMPLES = 10000
SAMPLE_LIMIT = 8191
FIRST_CROSSING = 40.0
LAST_CROSSING = SWEEP_SAMPLES - 48.0
TARGET_AMPLITUDE = 6000.0
MARKER_AMPLITUDE = 4000.0
MARKER_WIDTH = 1.0
NOISE = 6.0
CHIRP = 0.15
RIPPLE = 0.10
RIPPLE_PHASE = 0.3


# Fraction of the tooth span swept at normalized time u, monotonic for CHIRP + RIPPLE below 1
def sweep_shape(u):
    chirp = CHIRP * u * (u - 1.0)
    ripple = RIPPLE * (np.sin(2.0 * np.pi * u + RIPPLE_PHASE) - np.sin(RIPPLE_PHASE)) / (2.0 * np.pi)
    return u + chirp + ripple


# Tooth position (in teeth past the first marker) at sample time t
def tooth_position(t, crossings):
    span = LAST_CROSSING - FIRST_CROSSING
    u = (np.asarray(t, dtype=float) - FIRST_CROSSING) / span
    return (crossings - 1) * sweep_shape(u)


# Sample times at which the laser passes each tooth
def crossing_times(crossings):
    grid = np.linspace(FIRST_CROSSING - 1.0, LAST_CROSSING + 1.0, 400001)
    position = tooth_position(grid, crossings)
    assert np.all(np.diff(position) > 0)
    return np.interp(np.arange(crossings, dtype=float), position, grid)


def to_word(values):
    clipped = np.clip(np.rint(values), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    return clipped & 0x3FFF


# One sweep: target and marker samples (14-bit two's complement) and the exact tooth times
def sweep(crossings, delay, start_tooth, theta=0.0, seed=1, noise=NOISE):
    generator = np.random.default_rng(seed)
    t = np.arange(SWEEP_SAMPLES, dtype=float)
    position = tooth_position(t, crossings)

    # Target interferogram
    optical_cycles = (start_tooth + position) * delay
    target = TARGET_AMPLITUDE * np.cos(2.0 * np.pi * optical_cycles + theta)
    target += generator.normal(0.0, noise, SWEEP_SAMPLES)

    # Marker pulses at each crossing
    times = crossing_times(crossings)
    marker = generator.normal(0.0, noise, SWEEP_SAMPLES)
    for time in times:
        near = slice(max(0, int(time) - 6), min(SWEEP_SAMPLES, int(time) + 8))
        marker[near] += MARKER_AMPLITUDE * np.exp(-0.5 * ((t[near] - time) / MARKER_WIDTH) ** 2)

    return dict(target=to_word(target), marker=to_word(marker), crossings=times,
                teeth=crossings, delay=delay, start_tooth=start_tooth, theta=theta)


# Noise-free sweep at a constant rate, its teeth an even number of samples apart from sample FIRST_CROSSING.
# Every marker pulse is centred on a sample, so every point, midpoints included, falls on a sample and the
# Farrow filter returns that target sample itself.
def linear_sweep(crossings, spacing, delay, start_tooth, theta=0.0):
    if spacing % 2:
        raise ValueError("tooth spacing must be even")
    t = np.arange(SWEEP_SAMPLES, dtype=float)
    position = (t - FIRST_CROSSING) / spacing

    optical_cycles = (start_tooth + position) * delay
    target = TARGET_AMPLITUDE * np.cos(2.0 * np.pi * optical_cycles + theta)

    times = FIRST_CROSSING + spacing * np.arange(crossings, dtype=float)
    assert times[-1] + 8 < SWEEP_SAMPLES
    marker = np.zeros(SWEEP_SAMPLES)
    for time in times:
        near = slice(int(time) - 6, int(time) + 8)
        marker[near] += MARKER_AMPLITUDE * np.exp(-0.5 * ((t[near] - time) / MARKER_WIDTH) ** 2)

    return dict(target=to_word(target), marker=to_word(marker), crossings=times,
                teeth=crossings, delay=delay, start_tooth=start_tooth, theta=theta)


# Sample pair words as the ADC bus carries them: marker in bits 27:14, target in bits 13:0
def pair_words(scene):
    return [(int(m) << 14) | int(t) for t, m in zip(scene["target"], scene["marker"])]


# Optical delay in cycles of the first tooth's frequency, and the FFT bin it falls on
def true_range(scene):
    return scene["start_tooth"] * scene["delay"]


def true_bin(scene):
    return 1024.0 * scene["delay"]
