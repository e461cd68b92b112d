import estimator
import fft
import host
import marker
import resampler
import twiddle
import window

TABLES_INVALID = 0x1
FARROW_TAPS = 5   # the chip's setting of the resampler parameter


def default_config(window_length, start_tooth, threshold, interp_gain_word, taps=FARROW_TAPS):
    return {
        "threshold": threshold,
        "window_length": window_length,
        "window_words": window.window_table(window_length),
        "twiddle_words": twiddle.twiddle_table(),
        "interp_gain": interp_gain_word,
        "start_tooth": start_tooth,
        "taps": taps,
        "first_sequence": 1,
        "config_count": 0,
        "tables_invalid": False,
    }


# Estimator fields of every sweep closed by a following sweep start
def sweep_fields(words, config):
    events = marker.detect(words, config["threshold"])
    sweeps = resampler.resample(words, events, config["window_words"], config["window_length"], config["taps"])
    results = []
    for sweep in sweeps:
        values = [0] * fft.POINTS
        for index, value in sweep["points"]:
            values[index] = value & 0xFFFF
        bins, exponent, _ = fft.fft(values, sweep["point_count"], config["twiddle_words"])
        fields = estimator.estimate(bins, exponent, sweep["point_count"], sweep["teeth"], sweep["flags"],
                                    config["window_length"], config["interp_gain"], config["start_tooth"])
        results.append(fields)
    return results


# 16-byte range records for capture words, in the order the chip sends them
def records(words, config):
    link_flags = TABLES_INVALID if config["tables_invalid"] else 0
    output = []
    for number, fields in enumerate(sweep_fields(words, config)):
        output.append(host.record_bytes(config["first_sequence"] + number, link_flags, config["config_count"], fields))
    return output
