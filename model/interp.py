import cmath
import math

TRANSFORM_POINTS = 2048
FIT_OFFSETS = 257
GAIN_FRACTION_BITS = 11


# Sum of exp(i * angle * n) for n = 0 to count-1
def geometric_sum(angle, count):
    denominator = 1.0 - cmath.exp(1j * angle)
    if abs(denominator) < 1e-12:
        return complex(count)
    return (1.0 - cmath.exp(1j * angle * count)) / denominator


# Transform of a unit complex tone under the host's Hann window, at a bin distance from the tone
def windowed_tone(length, distance):
    beta = 2.0 * math.pi * distance / TRANSFORM_POINTS
    alpha = 2.0 * math.pi / (length - 1)
    return 0.5 * geometric_sum(beta, length) - 0.25 * geometric_sum(beta + alpha, length) \
        - 0.25 * geometric_sum(beta - alpha, length)


# Uncorrected three-bin offset for a tone at a true offset from its peak bin
def raw_offset(length, offset):
    lower = abs(windowed_tone(length, offset + 1.0))
    centre = abs(windowed_tone(length, offset))
    upper = abs(windowed_tone(length, offset - 1.0))
    denominator = lower + 2.0 * centre + upper
    if denominator == 0.0:
        return 0.0
    return 2.0 * (upper - lower) / denominator


# Least-squares g1, g3 for offset = g1 * d0 + g3 * d0^3 over offsets -0.5 to 0.5
def fit_gains(length):
    if length < 4:
        return 1.0, 0.0
    sums = [0.0] * 5
    for step in range(FIT_OFFSETS):
        offset = -0.5 + step / (FIT_OFFSETS - 1)
        d0 = raw_offset(length, offset)
        sums[0] += d0 * d0
        sums[1] += d0 ** 4
        sums[2] += d0 ** 6
        sums[3] += offset * d0
        sums[4] += offset * d0 ** 3
    determinant = sums[0] * sums[2] - sums[1] * sums[1]
    if abs(determinant) < 1e-30:
        return 1.0, 0.0
    linear = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
    cubic = (sums[0] * sums[4] - sums[1] * sums[3]) / determinant
    return linear, cubic


def to_gain_field(value):
    field = round(value * (1 << GAIN_FRACTION_BITS))
    field = max(-(1 << 15), min((1 << 15) - 1, field))
    return field & 0xFFFF


# INTERP_GAIN word for a window length: g1 in bits 15:0, g3 in bits 31:16, signed Q5.11
def interp_gain(length):
    if not 2 <= length <= TRANSFORM_POINTS:
        raise ValueError("window length must be 2 to 2,048")
    linear, cubic = fit_gains(length)
    return (to_gain_field(cubic) << 16) | to_gain_field(linear)


if __name__ == "__main__":
    for length in (2048, 1800, 1600, 1200, 1024, 800, 640, 600, 512):
        linear, cubic = fit_gains(length)
        print(f"{length:5d} g1 {linear:9.5f} g3 {cubic:9.5f} word 0x{interp_gain(length):08X}")
