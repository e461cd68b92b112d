import math

SEARCH_FIRST_BIN = 1
SEARCH_LAST_BIN = 1023
CORDIC_ITERATIONS = 16
CORDIC_GUARD_BITS = 3
ANGLE_BITS = 20
QUOTIENT_BITS = 16
GAIN_FRACTION_BITS = 11
OFFSET_ONE = 1 << 16

# CORDIC angle table, atan(2^-i) in turns, Q0.20 rounded
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS)) for i in range(CORDIC_ITERATIONS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude_squared(point):
    real, imag = point
    return real * real + imag * imag


# Lowest bin of the largest squared magnitude in bins 1 to 1,023
def peak_search(bins):
    best_bin = SEARCH_FIRST_BIN
    best_magnitude = magnitude_squared(bins[SEARCH_FIRST_BIN])
    for index in range(SEARCH_FIRST_BIN + 1, SEARCH_LAST_BIN + 1):
        magnitude = magnitude_squared(bins[index])
        if magnitude > best_magnitude:
            best_bin = index
            best_magnitude = magnitude
    return best_bin, best_magnitude


# Vectoring CORDIC: (magnitude times the CORDIC gain and 8, angle in Q0.20 turns)
def cordic_vectoring(point):
    real, imag = point
    x = real << CORDIC_GUARD_BITS
    y = imag << CORDIC_GUARD_BITS
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)
    return x, z & ((1 << ANGLE_BITS) - 1)


# Interpolated offset before the L correction, Q1.16, limited to +-1
def three_bin_offset(lower, centre, upper):
    numerator = 2 * (upper - lower)
    denominator = lower + 2 * centre + upper
    assert denominator > 0
    quotient = (abs(numerator) << QUOTIENT_BITS) // denominator
    quotient = min(quotient, OFFSET_ONE)
    return quotient if numerator >= 0 else -quotient


def split_gain(interp_gain_word):
    linear = signed(interp_gain_word, 16)
    cubic = signed(interp_gain_word >> 16, 16)
    return linear, cubic


# d = g1 * d0 + g3 * d0^3, Q1.16, limited to +-1
def corrected_offset(offset, interp_gain_word):
    linear, cubic = split_gain(interp_gain_word)
    square = (offset * offset) >> 16
    cubic_term = (cubic * square) >> 16
    gain = linear + cubic_term
    result = (offset * gain) >> GAIN_FRACTION_BITS
    return max(-OFFSET_ONE, min(OFFSET_ONE, result))


def estimate_detail(bins, exponent, point_count, teeth, flags, window_length, interp_gain_word, start_tooth):
    assert len(bins) == 2048
    peak_bin, peak_magnitude = peak_search(bins)
    record = dict(teeth=teeth & 0x7FF, exponent=exponent & 0x1F, position=0, phase=0, range=0, flags=flags & 0x7)
    detail = dict(peak_bin=peak_bin, peak_magnitude=peak_magnitude)
    if peak_magnitude == 0:
        record["flags"] |= 0x8
        return record, detail

    # Magnitudes and phase
    lower, _ = cordic_vectoring(bins[peak_bin - 1])
    centre, angle = cordic_vectoring(bins[peak_bin])
    upper, _ = cordic_vectoring(bins[peak_bin + 1])

    # Offset and position
    raw_offset = three_bin_offset(lower, centre, upper)
    offset = corrected_offset(raw_offset, interp_gain_word)
    position_fine = (peak_bin << 16) + offset
    record["position"] = (position_fine + 32) >> 6

    # Phase at the first point
    length_less_one = (window_length - 1) & 0xFFF
    centre_shift = (offset * length_less_one) >> 8
    phase_fine = (angle - centre_shift) & ((1 << ANGLE_BITS) - 1)
    phase = ((phase_fine + 8) >> 4) & 0xFFFF
    record["phase"] = phase

    # Range
    product = (start_tooth & 0xFFFFF) * position_fine
    coarse_integer = (product >> 26) & 0xFFFFF
    coarse_fraction = (product >> 10) & 0xFFFF
    difference = coarse_fraction - phase
    if difference >= 1 << 15:
        cycles = coarse_integer + 1
    elif difference < -(1 << 15):
        cycles = coarse_integer - 1
    else:
        cycles = coarse_integer
    assert cycles < 1 << 20
    record["range"] = 0 if cycles < 0 else (cycles << 12) | (phase >> 4)

    detail.update(lower=lower, centre=centre, upper=upper, angle=angle, raw_offset=raw_offset, offset=offset,
                  position_fine=position_fine, phase_fine=phase_fine, coarse_integer=coarse_integer,
                  coarse_fraction=coarse_fraction, cycles=cycles)
    return record, detail


def estimate(bins, exponent, point_count, teeth, flags, window_length, interp_gain_word, start_tooth):
    record, _ = estimate_detail(bins, exponent, point_count, teeth, flags, window_length, interp_gain_word,
                                start_tooth)
    return record
