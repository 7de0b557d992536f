# mpc reference model tests

import math
import random
from fractions import Fraction
from pathlib import Path

import pytest

import mpc_model as model
from mpc_model import BINS, DELAYS, AMPLITUDE_MAX, AMPLITUDE_MIN, SUM_MAX, SUM_MIN

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASES = ("fit_basic", "fit_full_scale", "fit_ties", "fit_clip")
IDENTITY_HALF = (1 << 22, 0, 1 << 22)


def floor_shift(value, shift):
    return math.floor(Fraction(value, 1 << shift))


def round_half_up(value, shift):
    return math.floor(Fraction(value, 1 << shift) + Fraction(1, 2))


def delayed(r, delay):
    return [0] * delay + r[:BINS - delay]


def dot(u, v):
    return sum(x * y for x, y in zip(u, v))


def exact_inverse(r, delay):
    direct = r
    shifted = delayed(r, delay)
    s00 = dot(direct, direct)
    s01 = dot(direct, shifted)
    s11 = dot(shifted, shifted)
    det = s00 * s11 - s01 * s01
    return Fraction(s11, det), Fraction(-s01, det), Fraction(s00, det)


def fixed_point_inverses(r):
    inverses = [exact_inverse(r, delay) for delay in range(1, DELAYS + 1)]
    largest = max(abs(v) for entries in inverses for v in entries)
    position = 0
    while largest * (1 << (position + 1)) < AMPLITUDE_MAX:
        position += 1
    entries = [tuple(math.floor(v * (1 << position) + Fraction(1, 2)) for v in inverse)
               for inverse in inverses]
    return position, entries


def words_for(r, inverses):
    if not isinstance(inverses, list):
        inverses = [inverses] * DELAYS
    return model.pack_shape(r, inverses)


def impulse(peak, at=0):
    r = [0] * BINS
    r[at] = peak
    return r


def lane_line(valid, slot, updates):
    lanes = [model.Lane(model.EDGE_NONE, 0, 0)] * model.LANES
    for index, edge, bin_index, sample in updates:
        lanes[index] = model.Lane(edge, bin_index, sample)
    return valid, slot, model.encode_lanes(lanes)


def smooth_shape(start, width, peak):
    r = [0] * BINS
    for n in range(start, start + width + 1):
        r[n] = round(peak * math.sin(math.pi * (n - start + 0.5) / (width + 1)))
    return r


# Single reflection

def test_single_reflection_recovered():
    r = smooth_shape(3, 9, 21000)
    position, inverses = fixed_point_inverses(r)
    words = words_for(r, inverses)
    direct, reflected, true_delay = 7, -3, 6
    residual = [(n * 222) % 7 - 3 for n in range(BINS)]
    h = [direct * u + reflected * v + e
         for u, v, e in zip(r, delayed(r, true_delay), residual)]

    fit = model.fit_channel(h, words, channel=5)
    print(f"F = {position}, s = {fit.shift}, a = {fit.a}, b = {fit.b}, delay = {fit.delay}")
    assert fit.delay == true_delay

    # redo the arithmetic in fractions
    total = sum(abs(v) for v in h)
    peak = max(abs(v) for v in r)
    shift = max(0, total.bit_length() + peak.bit_length() - 23)
    assert fit.shift == shift
    x0 = floor_shift(dot(h, r), shift)
    x1 = floor_shift(dot(h, delayed(r, true_delay)), shift)
    p, q, t = inverses[true_delay - 1]
    a = round_half_up(p * x0 + q * x1, 23)
    b = round_half_up(q * x0 + t * x1, 23)
    assert (fit.x0, fit.delays[true_delay - 1].x1) == (x0, x1)
    assert (fit.a, fit.b) == (a, b)

    # confirm that both a and b round up, so truncation shows
    fractions = [(p * x0 + q * x1) % (1 << 23), (q * x0 + t * x1) % (1 << 23)]
    assert all(part >= 1 << 22 for part in fractions)

    # recover the amplitudes
    scale = Fraction(1 << (shift + 23)) / (1 << position)
    assert abs(fit.a * scale - direct) < Fraction(1, 1000) * abs(direct)
    assert abs(fit.b * scale - reflected) < Fraction(1, 1000) * abs(direct)
    assert not fit.clip and not fit.sat


def test_rounding_half_up_by_hand():
    h = [0] * BINS
    h[0] = 5
    h[3] = -5
    fit = model.fit_channel(h, words_for(impulse(1), IDENTITY_HALF), channel=0)

    # a = (5 * 2^22 + 2^22) >>> 23 = 3, b = (-5 * 2^22 + 2^22) >>> 23 = -2
    assert fit.shift == 0
    assert (fit.delay, fit.a, fit.b, fit.energy) == (3, 3, -2, 25)
    assert fit.record == 0x010000000FFFFFF8

    # check the delays with x1 = 0
    assert [d.b for d in fit.delays if d.delay != 3] == [0] * 15
    assert [d.energy for d in fit.delays if d.delay != 3] == [15] * 15


# Shift and R3

def test_shift_keeps_x1_in_24_bits_with_c0_zero():
    r = [0] * BINS
    r[0:6] = [11000, 27000, 32767, 32767, 27000, 11000]
    position, inverses = fixed_point_inverses(r)
    h = [0] * BINS
    for n in range(6):
        h[8 + n] = round(2000 * r[n] / 32767)

    fit = model.fit_channel(h, words_for(r, inverses))
    total = sum(abs(v) for v in h)
    assert fit.c0 == 0
    assert fit.shift == total.bit_length() + 15 - 23
    for delay_fit in fit.delays:
        assert delay_fit.x1 == floor_shift(delay_fit.c1, fit.shift)
        assert AMPLITUDE_MIN <= delay_fit.x1 <= AMPLITUDE_MAX
    assert fit.delays[7].x1 > 1 << 21
    assert fit.delay == 8
    assert fit.a == 0
    print(f"R3 case: s = {fit.shift}, x1(8) = {fit.delays[7].x1}, b = {fit.b}")


def test_shift_bound_reached_at_full_scale():
    r = [32767 if n % 2 == 0 else -32767 for n in range(BINS)]
    h = [0] + [65 if r[n - 1] > 0 else -65 for n in range(1, BINS)]
    position, inverses = fixed_point_inverses(r)
    fit = model.fit_channel(h, words_for(r, inverses))

    # H = 4095 and R = 32767 sit just below powers of two
    assert fit.total == 4095 and fit.peak == 32767
    assert fit.shift == 12 + 15 - 23
    x1 = fit.delays[0].x1
    assert x1 == floor_shift(4095 * 32767, 4)
    assert (1 << 23) - 5000 < x1 <= AMPLITUDE_MAX
    assert fit.x0 == floor_shift(-4095 * 32767, 4)
    assert fit.x0 >= AMPLITUDE_MIN


def test_shift_handles_most_negative_sample():
    r = impulse(-32768, at=2)
    h = [0] * BINS
    h[2] = 1000
    fit = model.fit_channel(h, words_for(r, IDENTITY_HALF))
    assert fit.peak == 32768
    assert fit.shift == 10 + 16 - 23
    assert fit.x0 == -32768000 >> 3


# Ties

def test_tie_goes_to_lowest_delay():
    h = [0] * BINS
    h[4] = 6
    h[9] = 6
    h[13] = 6
    fit = model.fit_channel(h, words_for(impulse(1), IDENTITY_HALF))
    energies = [d.energy for d in fit.delays]
    assert energies[3] == energies[8] == energies[12] == max(energies) == 18
    assert fit.delay == 4
    assert model.unpack_record(fit.record)["delay"] == 4


def test_empty_histogram_picks_delay_one():
    fit = model.fit_channel([0] * BINS, words_for(impulse(1), IDENTITY_HALF))
    assert [d.energy for d in fit.delays] == [0] * DELAYS
    assert (fit.delay, fit.shift, fit.a, fit.b) == (1, 0, 0, 0)


# Clipping

def clip_histogram(value):
    h = [0] * BINS
    h[5] = value
    return h


def test_clip_at_upper_limit():
    # r[0] = r[5] puts x0 and x1(5) both near 2^23
    r = impulse(32767)
    r[5] = 32767
    inverses = [(AMPLITUDE_MAX, AMPLITUDE_MAX, AMPLITUDE_MAX)] * DELAYS
    fit = model.fit_channel(clip_histogram(2047), words_for(r, inverses))

    x = floor_shift(2047 * 32767, fit.shift)
    assert fit.shift == 11 + 15 - 23 and fit.x0 == x
    chosen = fit.delays[4]
    assert chosen.x1 == x
    assert round_half_up(2 * AMPLITUDE_MAX * x, 23) > AMPLITUDE_MAX
    assert (chosen.a, chosen.b, chosen.clip) == (AMPLITUDE_MAX, AMPLITUDE_MAX, True)
    assert chosen.energy == AMPLITUDE_MAX * x * 2
    assert fit.delay == 5 and fit.clip
    assert model.unpack_record(fit.record)["a"] == AMPLITUDE_MAX


def test_clip_at_lower_limit_and_energy_uses_clipped_values():
    r = impulse(32767)
    r[5] = 32767
    inverses = [(1 << 21, 0, 1 << 21)] * DELAYS
    inverses[4] = (AMPLITUDE_MAX, AMPLITUDE_MAX, AMPLITUDE_MIN)
    fit = model.fit_channel(clip_histogram(-2047), words_for(r, inverses))

    # a would be about -2^24 unclipped, b rounds to 1
    x = floor_shift(-2047 * 32767, fit.shift)
    chosen = fit.delays[4]
    assert chosen.a == AMPLITUDE_MIN and chosen.clip
    b = round_half_up(AMPLITUDE_MAX * x + AMPLITUDE_MIN * x, 23)
    assert chosen.b == b
    assert chosen.energy == AMPLITUDE_MIN * x + b * x
    assert fit.delay == 5 and fit.clip

    # a delay that does not clip has its flag clear
    other = fit.delays[2]
    assert not other.clip and other.a == round_half_up((1 << 21) * x, 23)


def test_clip_flag_only_from_winner():
    r = impulse(32767)
    r[5] = 32767
    inverses = [(1 << 22, 0, 1 << 22)] * DELAYS
    inverses[4] = (AMPLITUDE_MIN, AMPLITUDE_MIN, AMPLITUDE_MIN)
    h = clip_histogram(2047)
    h[5] = 2046
    h[7] = 1
    fit = model.fit_channel(h, words_for(r, inverses))
    assert fit.delays[4].clip
    assert fit.delay != 5 and not fit.clip


# Saturation

def test_saturating_add_limits():
    assert model.saturating_add(SUM_MAX - 3, 8) == SUM_MAX
    assert model.saturating_add(SUM_MAX, 8) == SUM_MAX
    assert model.saturating_add(SUM_MIN + 2, -8) == SUM_MIN
    assert model.saturating_add(SUM_MIN, -1) == SUM_MIN
    assert model.saturating_add(SUM_MAX, -8) == SUM_MAX - 8
    assert model.saturating_add(-5, 7) == 2


def test_accumulator_saturates_at_both_limits():
    histograms = model.Histograms()
    histograms.halves[0][9][17] = SUM_MAX - 3
    histograms.halves[0][9][18] = SUM_MIN + 2
    line_valid, slot, data = lane_line(1, 1, [
        (2, model.EDGE_FALLING, 17, -8),
        (3, model.EDGE_RISING, 0, 1),
    ])
    histograms.take(line_valid, slot, data, 0)
    assert histograms.halves[0][9][17] == SUM_MAX
    histograms.take(*lane_line(1, 1, [(2, model.EDGE_RISING, 17, 7)]), 0)
    assert histograms.halves[0][9][17] == SUM_MAX
    histograms.take(*lane_line(1, 1, [(2, model.EDGE_RISING, 18, -8)]), 0)
    assert histograms.halves[0][9][18] == SUM_MIN
    histograms.take(*lane_line(1, 1, [(2, model.EDGE_FALLING, 18, 7)]), 0)
    assert histograms.halves[0][9][18] == SUM_MIN
    histograms.take(*lane_line(1, 1, [(2, model.EDGE_RISING, 17, -8)]), 0)
    assert histograms.halves[0][9][17] == SUM_MAX - 8
    assert histograms.halves[0][13][0] == 1


@pytest.mark.parametrize("value, flag", [
    (SUM_MAX, True), (SUM_MIN, True), (SUM_MAX - 1, False), (SUM_MIN + 1, False)])
def test_sat_flag(value, flag):
    h = [0] * BINS
    h[40] = value
    fit = model.fit_channel(h, words_for(impulse(1), IDENTITY_HALF))
    assert fit.sat is flag
    assert model.unpack_record(fit.record)["sat"] is flag


# Sample decoding

def test_reserved_codes_counted_only_when_valid():
    stimulus = [
        lane_line(1, 0, [(0, model.EDGE_RESERVED, 4, 3), (3, model.EDGE_RESERVED, 9, -2)]),
        lane_line(0, 0, [(1, model.EDGE_RESERVED, 4, 3), (2, model.EDGE_RISING, 4, 3)]),
        lane_line(1, 2, [(7, model.EDGE_RESERVED, 63, 7), (6, model.EDGE_NONE, 5, 5)]),
    ]
    result = model.run_first_epoch(stimulus, model.Config(), [0] * 512)
    assert result.reserved_count == 3
    assert all(v == 0 for bins in result.histograms for v in bins)

    # saturate the counter
    histograms = model.Histograms()
    histograms.reserved_count = model.COUNT_MAX - 1
    histograms.take(*stimulus[0], 0)
    assert histograms.reserved_count == model.COUNT_MAX


def test_falling_edges_subtract():
    stimulus = [
        lane_line(1, 1, [(2, model.EDGE_RISING, 17, 5)]),
        lane_line(1, 1, [(2, model.EDGE_FALLING, 17, -3)]),
        lane_line(1, 1, [(2, model.EDGE_FALLING, 17, -8)]),
        lane_line(1, 1, [(2, model.EDGE_RISING, 17, -8)]),
        lane_line(1, 1, [(2, model.EDGE_FALLING, 17, 6)]),
    ]
    result = model.run_first_epoch(stimulus, model.Config(), [0] * 512)
    assert result.histograms[9][17] == 5 + 3 + 8 - 8 - 6


def test_lanes_map_to_channels():
    for lane_index in range(model.LANES):
        for slot in range(model.SLOTS):
            stimulus = [lane_line(1, slot, [(lane_index, model.EDGE_RISING, 11, 3)])]
            result = model.run_first_epoch(stimulus, model.Config(), [0] * 512)
            touched = [c for c in range(model.CHANNELS) if any(result.histograms[c])]
            assert touched == [4 * lane_index + slot]
            assert result.histograms[4 * lane_index + slot][11] == 3


def test_lane_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        lanes = [model.Lane(rng.randrange(4), rng.randrange(64), rng.randrange(-8, 8))
                 for _ in range(model.LANES)]
        assert model.decode_lanes(model.encode_lanes(lanes)) == lanes


# Epochs and refit

@pytest.mark.parametrize("epoch_cycles, first", [(3, 3), (1, 1), (0, 1), (5, 5)])
def test_epoch_boundary(epoch_cycles, first):
    stimulus = [lane_line(1, 0, [(0, model.EDGE_RISING, 0, 1)])] * 5
    config = model.Config(epoch_cycles=epoch_cycles)
    if epoch_cycles in (0, 1):
        stimulus = stimulus[:2]
    result = model.run_first_epoch(stimulus, config, [0] * 512)
    assert result.histograms[0][0] == first
    assert result.next_histograms[0][0] == len(stimulus) - first


def test_refit_order_and_skipped_channels():
    image = []
    for shape in range(model.SHAPES):
        image += words_for(impulse(1 + shape), IDENTITY_HALF)
    select = 0
    for channel in range(model.CHANNELS):
        select |= (channel % 4) << (2 * channel)
    config = model.Config(channel_enable=0xFFFF00FF & ~(1 << 3),
                          shape_select=select, shape_lock=0b0100)
    stimulus = [lane_line(1, slot, [(k, model.EDGE_RISING, 2 * k + slot, 1)
                                    for k in range(model.LANES)]) for slot in range(4)]

    histograms = model.Histograms()
    for line in stimulus:
        histograms.take(*line, 0)
    records = model.refit(histograms, 0, config, image)
    channels = [fit.channel for fit in records]
    expected = [c for c in range(32) if (config.channel_enable >> c) & 1 and c % 4 != 2]
    assert channels == expected
    assert all(v == 0 for bins in histograms.halves[0] for v in bins)
    assert [model.unpack_record(fit.record)["channel"] for fit in records] == expected


def test_config_words_round_trip():
    config = model.Config.from_words([0x89ABCDEF, 0x01234567, 0xFEDCBA98, 0x12345])
    assert config.words() == [0x89ABCDEF, 0x01234567, 0xFEDCBA98, 0x12345]
    assert config.shape_of(0) == 3 and config.shape_of(16) == 0 and config.shape_of(31) == 3


# Records

def test_record_round_trip():
    rng = random.Random(7)
    for _ in range(500):
        fields = dict(channel=rng.randrange(32), delay=rng.randrange(1, 17),
                      shift=rng.randrange(32), a=rng.randrange(AMPLITUDE_MIN, AMPLITUDE_MAX + 1),
                      b=rng.randrange(AMPLITUDE_MIN, AMPLITUDE_MAX + 1),
                      sat=bool(rng.randrange(2)), clip=bool(rng.randrange(2)))
        record = model.pack_record(**fields)
        assert 0 <= record < 1 << 64
        assert model.unpack_record(record) == fields


def test_record_layout_by_hand():
    record = model.pack_record(31, 16, 17, -1, 1, True, False)
    assert record == (31 << 59) | (15 << 55) | (17 << 50) | (0xFFFFFF << 26) | (1 << 2) | 2
    assert record == 0xFFC7FFFFFC000006


def test_record_rejects_wide_fields():
    with pytest.raises(ValueError):
        model.pack_record(0, 1, 32, 0, 0, False, False)
    with pytest.raises(ValueError):
        model.pack_record(0, 1, 0, AMPLITUDE_MAX + 1, 0, False, False)


# Case files

@pytest.mark.parametrize("name", CASES)
def test_case_files_match_model(name):
    paths = {part: CASE_DIR / f"{name}_{part}.hex"
             for part in ("shape", "config", "samples", "records")}
    for path in paths.values():
        assert path.read_text().startswith("// Generated by model/gen_cases.py")
    image = model.read_hex(paths["shape"])
    words = model.read_hex(paths["config"])
    lines = model.read_hex(paths["samples"])
    expected = model.read_hex(paths["records"])
    assert len(image) == 512 and len(words) == 4
    assert 0 < len(lines) <= words[3] and words[3] >= 8000

    stimulus = [model.split_sample_line(line) for line in lines]
    assert all(line >> 99 == 0 for line in lines)
    result = model.run_first_epoch(stimulus, model.Config.from_words(words), image)
    print(f"{name}: {len(lines)} lines, {len(expected)} records")
    assert result.record_words == expected
