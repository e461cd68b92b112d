import math

TABLE_WORDS = 512
POINTS = 2048


def quantize_q15(value):
    word = math.floor(value * 32768.0 + 0.5)
    return max(-32768, min(32767, word))


# Twiddle word e: cos(2 pi e / 2048) in bits 15:0, -sin(2 pi e / 2048) in bits 31:16, Q1.15
def twiddle_table():
    words = []
    for e in range(TABLE_WORDS):
        angle = 2.0 * math.pi * e / POINTS
        cosine = quantize_q15(math.cos(angle))
        negative_sine = quantize_q15(-math.sin(angle))
        words.append(((negative_sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words
