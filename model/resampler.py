from fractions import Fraction
from functools import cache
from math import lcm

MAX_TEETH = 1024
HALF_GAP_LIMIT = 128 << 8          # Q16.8, midpoints sit at most 128 samples after their tooth
HORNER_FRACTION = 3                # extra bits below the sample LSB in the Horner steps
FLAG_TEETH_CLIPPED = 1 << 2


# Lagrange weights in Farrow form: scaled[i][j] / scale is the weight of tap j in the mu**i term
@cache
def farrow_matrix(taps):
    offset = (taps - 1) // 2
    nodes = [j - offset for j in range(taps)]
    rows = [[Fraction(0)] * taps for _ in range(taps)]
    for j in range(taps):
        poly = [Fraction(1)]
        for l in range(taps):
            if l == j:
                continue
            grown = [Fraction(0)] * (len(poly) + 1)
            for i, p in enumerate(poly):
                grown[i + 1] += p / (nodes[j] - nodes[l])
                grown[i] -= p * nodes[l] / (nodes[j] - nodes[l])
            poly = grown
        for i in range(taps):
            rows[i][j] = poly[i]
    scale = 1
    for row in rows:
        for value in row:
            scale = lcm(scale, value.denominator)
    return scale, [[int(value * scale) for value in row] for row in rows]


# Reciprocal of the matrix scale as a multiplier and a right shift
@cache
def normalizer(taps):
    scale, _ = farrow_matrix(taps)
    power = 0
    while scale % 2 == 0:
        scale //= 2
        power += 1
    if scale == 1:
        return 1, power
    shift = power + 20
    return (2 ** 20 + scale // 2) // scale, shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} {value} exceeds {bits} bits")
    return value


# Widths of the coefficient and Horner registers for each tap count
COEFFICIENT_BITS = {2: 16, 3: 17, 4: 18, 5: 21, 6: 23}
HORNER_BITS = {2: 19, 3: 20, 4: 21, 5: 24, 6: 26}
RESULT_BITS = 18


# Interpolated value in units of 2**-16 of full scale; samples holds taps oldest first
def farrow(samples, mu, taps=4):
    scale, matrix = farrow_matrix(taps)
    coefficients = [sum(a * x for a, x in zip(row, samples)) for row in matrix]
    for c in coefficients:
        check_range(c, COEFFICIENT_BITS[taps], "coefficient")
    value = coefficients[-1] << HORNER_FRACTION
    for c in reversed(coefficients[:-1]):
        value = ((value * mu + 128) >> 8) + (c << HORNER_FRACTION)
        check_range(value, HORNER_BITS[taps], "Horner value")
    factor, shift = normalizer(taps)
    rounding = (1 << (shift - 1)) if shift else 0
    return check_range((value * factor + rounding) >> shift, RESULT_BITS, "result")


# Window coefficient for point p, mirrored about the window length
def window_coefficient(window_words, window_length, point):
    if point >= window_length:
        return 0
    index = point if point < window_length >> 1 else window_length - 1 - point
    index &= 1023
    return (window_words[index >> 1] >> (16 * (index & 1))) & 0xFFFF


def apply_window(value, coefficient):
    product = (value * coefficient + (1 << 16)) >> 17
    return max(-32768, min(32767, product))


def midpoint(first, second):
    return min((first + second) >> 1, first + HALF_GAP_LIMIT)


# Point times of one sweep from its marker times, index order
def point_times(markers):
    teeth = min(max(len(markers) - 1, 0), MAX_TEETH)
    times = []
    for k in range(teeth):
        times.append(markers[k])
        times.append(midpoint(markers[k], markers[k + 1]))
    return teeth, times


def sweep_points(samples, markers, window_words, window_length, taps):
    teeth, times = point_times(markers)
    newest = 0
    points = []
    for index, time in enumerate(times):
        newest = max(newest, (time >> 8) + taps // 2)
        window = [samples[i] if 0 <= i < len(samples) else 0
                  for i in range(newest - taps + 1, newest + 1)]
        value = farrow(window, time & 0xFF, taps)
        coefficient = window_coefficient(window_words, window_length, index)
        points.append((index, apply_window(value, coefficient)))
    flags = FLAG_TEETH_CLIPPED if len(markers) - 1 > MAX_TEETH else 0
    return {"points": points, "teeth": teeth, "point_count": 2 * teeth, "flags": flags}


# Target samples of each sweep, from each sweep-start word to the next
def split_words(words):
    sweeps = []
    for word in words:
        if (word >> 28) & 1:
            sweeps.append([])
        if sweeps:
            sweeps[-1].append(signed(word & 0x3FFF, 14))
    return sweeps


# Marker times of each sweep; only sweeps closed by the next sweep start count
def split_events(events):
    sweeps = []
    current = None
    for kind, time in events:
        if kind == 1:
            if current is not None:
                sweeps.append(current)
            current = []
        elif current is not None:
            current.append(time)
    return sweeps


def resample(words, events, window_words, window_length, taps=4):
    if not 2 <= taps <= 6:
        raise ValueError("taps must be 2 to 6")
    sample_sweeps = split_words(words)
    results = []
    for number, markers in enumerate(split_events(events)):
        samples = sample_sweeps[number] if number < len(sample_sweeps) else []
        results.append(sweep_points(samples, markers, window_words, window_length, taps))
    return results
