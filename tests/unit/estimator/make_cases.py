import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import estimator
import interp

TRANSFORM_POINTS = 2048
HEADER_WORDS = 16
OUTPUT = ROOT / "tests" / "cases" / "estimator" / "cases.hex"
generator = numpy.random.default_rng(20480)


def clip16(value):
    return int(max(-32768, min(32767, round(value))))


# Hann-windowed cosine with noise, transformed and scaled to a peak of about peak_level
def tone(length, position, phase, peak_level=24000.0, noise=2.0):
    points = numpy.arange(length)
    window = 0.5 - 0.5 * numpy.cos(2.0 * numpy.pi * points / (length - 1))
    signal = numpy.zeros(TRANSFORM_POINTS)
    signal[:length] = window * numpy.cos(2.0 * numpy.pi * (position * points / TRANSFORM_POINTS + phase))
    spectrum = numpy.fft.fft(signal)
    spectrum *= peak_level / numpy.abs(spectrum).max()
    spectrum += generator.normal(0.0, noise, TRANSFORM_POINTS) + 1j * generator.normal(0.0, noise, TRANSFORM_POINTS)
    return [(clip16(value.real), clip16(value.imag)) for value in spectrum]


def random_bins(scale):
    return [(int(generator.integers(-scale, scale)), int(generator.integers(-scale, scale)))
            for _ in range(TRANSFORM_POINTS)]


def case(name, bins, length=2048, gain=None, start_tooth=194000, exponent=7, teeth=1024, flags=0,
         gap=0, done_delay=1, stall=0, clear_delay=0, by_reset=False, expect=None):
    gain = interp.interp_gain(max(2, min(2048, length))) if gain is None else gain
    record, detail = estimator.estimate_detail(bins, exponent, 2 * teeth, teeth, flags, length, gain, start_tooth)
    if expect is not None:
        assert expect(record, detail), name
    options = gap | (done_delay << 4) | (stall << 8) | ((clear_delay != 0) << 16) | (by_reset << 17) \
        | (clear_delay << 20)
    header = [length, gain, start_tooth, exponent, teeth, flags, options, record["position"], record["phase"],
              record["range"], record["flags"], record["teeth"], record["exponent"], 0, 0, 0]
    words = header + [((imag & 0xFFFF) << 16) | (real & 0xFFFF) for real, imag in bins]
    return name, words, record


def cases():
    yield case("tone L 2048", tone(2048, 300.2, 0.1))
    yield case("tone L 1600", tone(1600, 517.37, 0.83), length=1600, teeth=800, gap=3)
    yield case("tone L 1024", tone(1024, 846.49, 0.5), length=1024, teeth=512, stall=5)
    yield case("tone L 1024 below", tone(1024, 99.62, 0.97), length=1024, teeth=512, done_delay=0)
    yield case("tone L 1800 half bin", tone(1800, 700.5, 0.25), length=1800, teeth=900)

    dc = tone(2048, 1.3, 0.4, peak_level=4000.0)
    dc[0] = (32767, 0)
    yield case("peak at bin 1 with DC", dc, expect=lambda r, d: d["peak_bin"] == 1 and abs(d["raw_offset"]) == 65536)

    nyquist = tone(2048, 1022.8, 0.7, peak_level=4000.0)
    nyquist[1024] = (-32768, 0)
    yield case("peak at bin 1023 with Nyquist", nyquist, flags=0x5,
               expect=lambda r, d: d["peak_bin"] == 1023 and abs(d["raw_offset"]) == 65536)

    yield case("no peak", [(0, 0)] * TRANSFORM_POINTS, flags=0xF, expect=lambda r, d: r["flags"] == 0xF)

    tie = [(1, -1)] * TRANSFORM_POINTS
    tie[400] = (-32768, -32768)
    tie[200] = (-32768, -32768)
    tie[201] = (-32768, 32767)
    tie[1500] = (-32768, -32768)
    yield case("tie to lower bin at full scale", tie, gap=1, expect=lambda r, d: d["peak_bin"] == 200)

    flat = [(0, 0)] * TRANSFORM_POINTS
    flat[0] = (5, 5)
    flat[1024] = (7, 0)
    flat[1800] = (700, 700)
    yield case("zero search bins with DC and mirror", flat, expect=lambda r, d: r["flags"] & 0x8)

    yield case("random bins", random_bins(32768), length=1333, teeth=700)
    yield case("small random bins", random_bins(4), start_tooth=0xFFFFF)

    yield case("gain limits high", tone(2048, 640.3, 0.6), gain=0x7FFF7FFF,
               expect=lambda r, d: d["offset"] == 65536)
    yield case("gain limits low", tone(2048, 640.7, 0.6), gain=0x80008000,
               expect=lambda r, d: abs(d["offset"]) == 65536)

    yield case("range below zero", tone(2048, 2.05, 0.9), start_tooth=1, expect=lambda r, d: r["range"] == 0)
    yield case("largest start tooth", tone(2048, 1020.7, 0.33), start_tooth=0xFFFFF)
    yield case("zero window length", tone(2048, 512.1, 0.2), length=0, gain=0x00000800)

    yield case("cleared after the reads", tone(1024, 400.4, 0.1), length=1024, clear_delay=40)
    yield case("cleared during the snoop tail", tone(2048, 333.3, 0.3), clear_delay=2)
    yield case("after clear", tone(2048, 777.7, 0.6), gap=2, stall=1)
    yield case("reset during the division", tone(1600, 250.8, 0.7), length=1600, clear_delay=80, by_reset=True)
    yield case("after reset", tone(1600, 250.8, 0.7), length=1600, done_delay=0)

    # Fine position exactly half a record step above a step
    for step in range(4000):
        bins = tone(2048, 450.0 + step * 0.0013, 0.45)
        _, detail = estimator.estimate_detail(bins, 0, 0, 0, 0, 2048, interp.interp_gain(2048), 194000)
        if detail["position_fine"] % 64 == 32:
            yield case("position rounding tie", bins)
            break
    else:
        raise RuntimeError("no tone found with a fine position halfway between record steps")

    for index in range(12):
        length = int(generator.integers(1024, 2049))
        position = float(generator.uniform(20.0, 1000.0))
        yield case(f"random tone {index}", tone(length, position, float(generator.uniform())), length=length,
                   teeth=length // 2, start_tooth=int(generator.integers(100000, 300000)),
                   gap=int(generator.integers(0, 4)), done_delay=int(generator.integers(0, 3)))


def main():
    all_cases = list(cases())
    lines = ["// Generated by make_cases.py in the estimator unit test folder from the estimator model; do not edit",
             f"{len(all_cases):08X}"]
    for name, words, record in all_cases:
        lines.append(f"// {name}: position {record['position']} phase {record['phase']} range {record['range']}"
                     f" flags {record['flags']}")
        lines.extend(f"{word & 0xFFFFFFFF:08X}" for word in words)
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"{len(all_cases)} cases written to {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
