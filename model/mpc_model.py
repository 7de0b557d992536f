# mpc reference model

from dataclasses import dataclass, field

CHANNELS = 32
LANES = 8
SLOTS = 4
BINS = 64
DELAYS = 16
SHAPES = 4
SHAPE_WORDS = 128
SHAPE_IMAGE_WORDS = SHAPES * SHAPE_WORDS

EDGE_NONE = 0
EDGE_RISING = 1
EDGE_FALLING = 2
EDGE_RESERVED = 3

SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1
AMPLITUDE_MIN = -(1 << 23)
AMPLITUDE_MAX = (1 << 23) - 1
COUNT_MAX = 0xFFFF
EPOCH_CYCLES_RESET = 75000

# Record layout as (name, lowest bit, width)
RECORD_FIELDS = (
    ("channel", 59, 5),
    ("delay_index", 55, 4),
    ("shift", 50, 5),
    ("a", 26, 24),
    ("b", 2, 24),
    ("sat", 1, 1),
    ("clip", 0, 1),
)
SIGNED_RECORD_FIELDS = ("a", "b")


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# Sample bus

@dataclass(frozen=True)
class Lane:
    edge: int
    bin: int
    sample: int


def decode_lanes(data):
    lanes = []
    for k in range(LANES):
        bits = (data >> (12 * k)) & 0xFFF
        lanes.append(Lane(bits >> 10, (bits >> 4) & 0x3F, to_signed(bits, 4)))
    return lanes


def encode_lane(edge, bin, sample):
    return ((edge & 3) << 10) | ((bin & 0x3F) << 4) | (sample & 0xF)


def encode_lanes(lanes):
    data = 0
    for k, lane in enumerate(lanes):
        data |= encode_lane(lane.edge, lane.bin, lane.sample) << (12 * k)
    return data


def lane_channel(lane_index, slot):
    return SLOTS * lane_index + slot


def lane_delta(lane):
    if lane.edge == EDGE_RISING:
        return lane.sample
    if lane.edge == EDGE_FALLING:
        return -lane.sample
    return None


def saturating_add(total, delta):
    return min(max(total + delta, SUM_MIN), SUM_MAX)


# Histogram halves

class Histograms:
    def __init__(self):
        self.halves = [[[0] * BINS for _ in range(CHANNELS)] for _ in range(2)]
        self.reserved_count = 0

    def take(self, valid, slot, data, half):
        if not valid:
            return
        for index, lane in enumerate(decode_lanes(data)):
            if lane.edge == EDGE_RESERVED:
                self.reserved_count = min(self.reserved_count + 1, COUNT_MAX)
            delta = lane_delta(lane)
            if delta is None:
                continue
            bins = self.halves[half][lane_channel(index, slot)]
            bins[lane.bin] = saturating_add(bins[lane.bin], delta)

    def clear(self, half, channel):
        self.halves[half][channel] = [0] * BINS

    def snapshot(self, half):
        return [list(bins) for bins in self.halves[half]]


# Configuration

@dataclass
class Config:
    channel_enable: int = 0
    shape_select: int = 0
    shape_lock: int = 0
    epoch_cycles: int = EPOCH_CYCLES_RESET

    @classmethod
    def from_words(cls, words, shape_lock=0):
        enable, select_low, select_high, epoch_cycles = words
        return cls(enable & 0xFFFFFFFF,
                   (select_low & 0xFFFFFFFF) | ((select_high & 0xFFFFFFFF) << 32),
                   shape_lock & 0xF,
                   epoch_cycles & 0xFFFFF)

    def words(self):
        return [self.channel_enable & 0xFFFFFFFF,
                self.shape_select & 0xFFFFFFFF,
                (self.shape_select >> 32) & 0xFFFFFFFF,
                self.epoch_cycles & 0xFFFFF]

    def shape_of(self, channel):
        return (self.shape_select >> (2 * channel)) & 3

    def is_fitted(self, channel):
        enabled = (self.channel_enable >> channel) & 1
        locked = (self.shape_lock >> self.shape_of(channel)) & 1
        return bool(enabled) and not locked


# Shape memory

def shape_words(image, shape):
    return image[SHAPE_WORDS * shape:SHAPE_WORDS * (shape + 1)]


def shape_samples(words):
    samples = []
    for word in words[:BINS // 2]:
        samples.append(to_signed(word, 16))
        samples.append(to_signed(word >> 16, 16))
    return samples


def inverse_entries(words, delay):
    base = 32 + 3 * (delay - 1)
    return tuple(to_signed(words[base + i], 24) for i in range(3))


def pack_shape(samples, inverses, upper_bytes=None):
    words = [0] * SHAPE_WORDS
    for i in range(BINS // 2):
        words[i] = (samples[2 * i] & 0xFFFF) | ((samples[2 * i + 1] & 0xFFFF) << 16)
    for delay in range(1, DELAYS + 1):
        for i, entry in enumerate(inverses[delay - 1]):
            index = 32 + 3 * (delay - 1) + i
            upper = 0xFF if entry < 0 else 0
            if upper_bytes is not None:
                upper = upper_bytes[index] & 0xFF
            words[index] = (upper << 24) | (entry & 0xFFFFFF)
    return words


# Fit arithmetic

@dataclass
class DelayFit:
    delay: int
    c1: int
    x1: int
    p: int
    q: int
    t: int
    a: int
    b: int
    clip: bool
    energy: int


@dataclass
class FitResult:
    channel: int
    delay: int
    shift: int
    a: int
    b: int
    sat: bool
    clip: bool
    energy: int
    record: int
    c0: int = 0
    x0: int = 0
    total: int = 0
    peak: int = 0
    delays: list = field(default_factory=list)


def correlation(h, r, delay):
    return sum(h[n] * r[n - delay] for n in range(delay, BINS))


def fit_shift(total, peak):
    return max(0, total.bit_length() + peak.bit_length() - 23)


def round_amplitude(full):
    value = (full + (1 << 22)) >> 23
    if value > AMPLITUDE_MAX:
        return AMPLITUDE_MAX, True
    if value < AMPLITUDE_MIN:
        return AMPLITUDE_MIN, True
    return value, False


def fit_channel(h, words, channel=0):
    """Fit one channel's frozen half h (64 sums) with the 128 words of its shape."""
    if len(h) != BINS or any(not SUM_MIN <= v <= SUM_MAX for v in h):
        raise ValueError("h must hold 64 signed 32-bit sums")
    r = shape_samples(words)

    # direct correlation and shift
    c0 = correlation(h, r, 0)
    total = sum(abs(v) for v in h)
    peak = max(abs(v) for v in r)
    shift = fit_shift(total, peak)
    x0 = to_signed(c0 >> shift, 24)

    # solve every delay
    delays = []
    for delay in range(1, DELAYS + 1):
        c1 = correlation(h, r, delay)
        assert abs(c1) < 1 << 55
        x1 = to_signed(c1 >> shift, 24)
        p, q, t = inverse_entries(words, delay)
        a, a_clip = round_amplitude(p * x0 + q * x1)
        b, b_clip = round_amplitude(q * x0 + t * x1)
        energy = a * x0 + b * x1
        delays.append(DelayFit(delay, c1, x1, p, q, t, a, b, a_clip or b_clip, energy))

    # pick the winner, lowest delay on a tie
    best = delays[0]
    for candidate in delays[1:]:
        if candidate.energy > best.energy:
            best = candidate

    sat = any(v in (SUM_MIN, SUM_MAX) for v in h)
    record = pack_record(channel, best.delay, shift, best.a, best.b, sat, best.clip)
    return FitResult(channel, best.delay, shift, best.a, best.b, sat, best.clip,
                     best.energy, record, c0, x0, total, peak, delays)


# Result records

def pack_record(channel, delay, shift, a, b, sat, clip):
    values = {"channel": channel, "delay_index": delay - 1, "shift": shift,
              "a": a, "b": b, "sat": int(sat), "clip": int(clip)}
    record = 0
    for name, low, width in RECORD_FIELDS:
        value = values[name]
        if name in SIGNED_RECORD_FIELDS:
            if not -(1 << (width - 1)) <= value < 1 << (width - 1):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
        elif not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        record |= (value & ((1 << width) - 1)) << low
    return record


def unpack_record(record):
    values = {}
    for name, low, width in RECORD_FIELDS:
        value = (record >> low) & ((1 << width) - 1)
        if name in SIGNED_RECORD_FIELDS:
            value = to_signed(value, width)
        values[name] = value
    values["delay"] = values.pop("delay_index") + 1
    values["sat"] = bool(values["sat"])
    values["clip"] = bool(values["clip"])
    return values


# Refit and epochs

def refit(histograms, half, config, image):
    records = []
    for channel in range(CHANNELS):
        if config.is_fitted(channel):
            words = shape_words(image, config.shape_of(channel))
            records.append(fit_channel(histograms.halves[half][channel], words, channel))
        histograms.clear(half, channel)
    return records


@dataclass
class EpochResult:
    histograms: list
    next_histograms: list
    reserved_count: int
    records: list
    boundary: int

    @property
    def record_words(self):
        return [fit.record for fit in self.records]


def run_first_epoch(stimulus, config, image):
    """Take (valid, slot, data) per cycle from edge A and fit epoch 0's half."""
    if len(image) != SHAPE_IMAGE_WORDS:
        raise ValueError("the shape image must hold 512 words")
    histograms = Histograms()
    limit = config.epoch_cycles & 0xFFFFF
    half = 0
    count = 0
    boundary = None

    # accumulate, toggling at the boundary
    for edge, (valid, slot, data) in enumerate(stimulus):
        if edge > 0:
            if count >= limit - 1:
                if boundary is not None:
                    raise ValueError("the stimulus runs past the end of epoch 1")
                boundary = edge
                half = 1
                count = 0
            else:
                count += 1
        histograms.take(valid, slot & 3, data, half)

    # fit the frozen half
    frozen = histograms.snapshot(0)
    records = refit(histograms, 0, config, image)
    return EpochResult(frozen, histograms.snapshot(1), histograms.reserved_count,
                       records, boundary)


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def sample_line(valid, slot, data):
    return (int(bool(valid)) << 98) | ((slot & 3) << 96) | (data & ((1 << 96) - 1))


def split_sample_line(value):
    return (value >> 98) & 1, (value >> 96) & 3, value & ((1 << 96) - 1)
