from math import cos, floor, pi


def window_table(length):
    if not 2 <= length <= 2048:
        raise ValueError("window length must be 2 to 2048")
    coefficients = []
    for i in range(1024):
        value = 0.5 - 0.5 * cos(2 * pi * i / (length - 1))
        coefficients.append(min(0xFFFF, max(0, floor(value * 65536 + 0.5))))
    return [coefficients[2 * w] | (coefficients[2 * w + 1] << 16) for w in range(512)]


# Every coefficient at 0xFFFF, the largest that a window word holds
def flat_table():
    return [0xFFFFFFFF] * 512
