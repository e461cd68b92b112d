# Capture word format and the marker detector's pulse timing, bit-exact with the RTL.

SAMPLE_MASK = 0x3FFF
MARKER_SHIFT = 14
SWEEP_BIT = 28
INDEX_LIMIT = 0xFFFF
LENGTH_LIMIT = 255
TOOTH = 0
SWEEP_START = 1


def signed14(value):
    value &= SAMPLE_MASK
    return value - 0x4000 if value & 0x2000 else value


# Word = target in bits 13:0, marker in 27:14, sweep start in 28, zeros above
def capture_words(target, marker, sweep_start_flags):
    words = []
    for target_sample, marker_sample, sweep_start in zip(target, marker, sweep_start_flags):
        word = target_sample & SAMPLE_MASK
        word |= (marker_sample & SAMPLE_MASK) << MARKER_SHIFT
        word |= (1 if sweep_start else 0) << SWEEP_BIT
        words.append(word)
    return words


def split_word(word):
    return signed14(word), signed14(word >> MARKER_SHIFT), (word >> SWEEP_BIT) & 1


# Centroid first + M1 / M0 in Q16.8, rounded to nearest with halves upwards
def centroid_time(first, sum_excess, first_moment):
    return first * 256 + (512 * first_moment + sum_excess) // (2 * sum_excess)


class Detector:
    def __init__(self, threshold):
        self.threshold = signed14(threshold)
        self.sweep_seen = False
        self.in_run = False
        self.in_discard = False
        self.index = 0
        self.first = 0
        self.length = 0
        self.sum_excess = 0
        self.first_moment = 0

    # Feed one marker sample, return the events it completes
    def step(self, sample, sweep_start):
        sample = signed14(sample)
        above = sample > self.threshold
        excess = sample - self.threshold
        if sweep_start:
            # A run still open here, or one that includes this sample, is dropped
            self.sweep_seen = True
            self.index = 0
            self.in_run = False
            self.in_discard = above
            return [(SWEEP_START, 0)]
        if not self.sweep_seen:
            return []
        self.index = min(self.index + 1, INDEX_LIMIT)
        full = self.index == INDEX_LIMIT
        if above:
            if self.in_run:
                if self.length == LENGTH_LIMIT or full:
                    self.in_run = False
                    self.in_discard = True
                else:
                    self.sum_excess += excess
                    self.first_moment += self.length * excess
                    self.length += 1
            elif not self.in_discard:
                if full:
                    self.in_discard = True
                else:
                    self.in_run = True
                    self.first = self.index
                    self.sum_excess = excess
                    self.first_moment = 0
                    self.length = 1
            return []
        events = []
        if self.in_run:
            events.append((TOOTH, centroid_time(self.first, self.sum_excess, self.first_moment)))
        self.in_run = False
        self.in_discard = False
        return events

    # Lowest sample index a tooth still to come can have, once every sample so far is processed
    def horizon(self):
        if not self.sweep_seen:
            return 0
        if self.in_run:
            return self.first
        return min(self.index + 1, INDEX_LIMIT)


# Events (kind, time) for capture words in FIFO order, kind 0 tooth, 1 sweep start, time Q16.8
def detect(words, threshold):
    detector = Detector(threshold)
    events = []
    for word in words:
        _, marker, sweep_start = split_word(word)
        events += detector.step(marker, sweep_start)
    return events


# Horizon index after all words have been processed and every event taken
def final_horizon(words, threshold):
    detector = Detector(threshold)
    for word in words:
        _, marker, sweep_start = split_word(word)
        detector.step(marker, sweep_start)
    return detector.horizon()
