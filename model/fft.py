POINTS = 2048
HALF = 1024
PASSES = 11
PASS_CYCLES = 1032
FFT_CYCLES = PASSES * PASS_CYCLES
TURNAROUND = 10


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, width=11):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Input shift class of one component: 2 outside [-16384, 16383], 1 outside [-8192, 8191], else 0
def magnitude_class(value):
    if value < -16384 or value > 16383:
        return 2
    if value < -8192 or value > 8191:
        return 1
    return 0


# Arithmetic shift right, rounded to nearest with ties to even
def round_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def twiddle_exponent(stage, n):
    return n & (HALF - (1 << stage))


def butterfly(a, b, shift, twiddle_word, fold):
    a_real = round_shift(a[0], shift)
    a_imag = round_shift(a[1], shift)
    b_real = round_shift(b[0], shift)
    b_imag = round_shift(b[1], shift)

    total = (a_real + b_real, a_imag + b_imag)

    # Exponents 512 to 1023 use the table at e - 512 and turn the difference by -i
    if fold:
        diff_real = a_imag - b_imag
        diff_imag = b_real - a_real
    else:
        diff_real = a_real - b_real
        diff_imag = a_imag - b_imag

    twiddle_real = signed16(twiddle_word)
    twiddle_imag = signed16(twiddle_word >> 16)
    k1 = twiddle_real * (diff_real + diff_imag)
    k2 = diff_real * (twiddle_imag - twiddle_real)
    k3 = diff_imag * (twiddle_real + twiddle_imag)
    product_real = saturate16((k1 - k3 + 16384) >> 15)
    product_imag = saturate16((k1 + k2 + 16384) >> 15)
    return total, (product_real, product_imag)


def transform_passes(points, point_count, twiddle_words):
    data = []
    for index in range(POINTS):
        value = signed16(points[index]) if index < point_count else 0
        data.append((value, 0))

    shift = max(magnitude_class(real) for real, _ in data)
    exponent = 0
    shifts = []
    for stage in range(PASSES):
        exponent += shift
        shifts.append(shift)
        output = [None] * POINTS
        for n in range(HALF):
            e = twiddle_exponent(stage, n)
            total, product = butterfly(data[n], data[n + HALF], shift, twiddle_words[e & 511], e >> 9)
            output[2 * n] = total
            output[2 * n + 1] = product
        data = output
        shift = max(max(magnitude_class(real), magnitude_class(imag)) for real, imag in data)
    return data, exponent, shifts


# Bins in natural order, total shift, pass turnaround in cycles
def fft(points, point_count, twiddle_words):
    data, exponent, _ = transform_passes(points, point_count, twiddle_words)
    bins = [None] * POINTS
    for address in range(POINTS):
        bins[bit_reverse(address)] = data[address]
    return bins, exponent, TURNAROUND
