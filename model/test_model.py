import itertools
import os
import random

import pytest

from lmap_model import demapper, desync, mapper
from lmap_model import framing as fr

RATES = (fr.DS3, fr.E3, fr.E4)
UNITS = 6


def map_units(rate, stuff_pattern, data):
    bits = mapper.bits_of_bytes(data)
    rows = []
    kinds = []
    for unit in range(UNITS):
        stuff = stuff_pattern(unit)
        kinds += [1 if flag else 0 for flag in stuff]
        for row in range(fr.decision_rows(rate)):
            values, _ = mapper.build_row(rate, unit * fr.decision_rows(rate) + row, bits, stuff)
            rows.append(values)
    return rows, kinds


def demap_rows(rate, rows):
    channel = demapper.ChannelDemapper(rate)
    columns = fr.container_columns(rate)
    bits = []
    kinds = []
    for row_number, values in enumerate(rows):
        position = (row_number % fr.C3_ROWS) * columns
        for column, value in enumerate(values):
            row_bits, events = channel.byte(position + column, value)
            bits += row_bits
            kinds += [kind for _, kind in events]
    return bits, kinds


@pytest.mark.parametrize("rate", RATES)
def test_unit_bit_counts(rate):
    expected = {
        fr.DS3: {"I": 621, "S": 1, "C": 5, "O": 2, "R": 43},
        fr.E3: {"I": 1431, "S": 2, "C": 10, "O": 0, "R": 573},
        fr.E4: {"I": 1934, "S": 1, "C": 5, "O": 10, "R": 130},
    }[rate]
    assert fr.counts(rate) == expected
    assert fr.nominal_stuff_per_frame(rate) == {fr.DS3: 6, fr.E3: 3, fr.E4: 7}[rate]


@pytest.mark.parametrize("rate", RATES)
def test_round_trip(rate):
    rng = random.Random(rate)
    data = bytes(rng.randrange(256) for _ in range(4000))
    opportunities = fr.opportunities_per_unit(rate)
    pattern = [tuple(rng.random() < 0.5 for _ in range(opportunities)) for _ in range(UNITS)]
    rows, kinds = map_units(rate, lambda unit: pattern[unit], data)

    bits, decided = demap_rows(rate, rows)

    sent = list(itertools.islice(mapper.bits_of_bytes(data), len(bits)))
    carried = UNITS * fr.counts(rate)[fr.INFO] + sum(1 for stuff in pattern for flag in stuff if not flag)
    assert len(bits) == carried
    assert bits == sent
    assert decided == kinds


@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("errors", (0, 1, 2))
def test_majority_vote(rate, errors):
    rng = random.Random(100 * rate + errors)
    data = bytes(rng.randrange(256) for _ in range(4000))
    opportunities = fr.opportunities_per_unit(rate)
    pattern = [tuple(unit % 2 == index for index in range(opportunities)) for unit in range(UNITS)]

    for opportunity in range(opportunities):
        places = mapper.unit_control_bits(rate, opportunity)
        assert len(places) == 5
        for wrong in itertools.combinations(range(5), errors):
            rows, kinds = map_units(rate, lambda unit: pattern[unit], data)
            for unit in range(UNITS):
                for place in wrong:
                    row, byte_index, bit = places[place]
                    rows[unit * fr.decision_rows(rate) + row][byte_index] ^= 1 << bit

            bits, decided = demap_rows(rate, rows)

            assert decided == kinds
            assert bits == list(itertools.islice(mapper.bits_of_bytes(data), len(bits)))


def test_majority_of_five():
    for word in range(32):
        votes = [(word >> place) & 1 for place in range(5)]
        assert demapper.majority(votes) == (1 if sum(votes) >= 3 else 0)


@pytest.mark.parametrize("rate", RATES)
def test_decision_thresholds(rate):
    threshold = fr.THRESHOLD[rate]
    assert mapper.stuff_decision(rate, threshold - 1)[0]
    assert not mapper.stuff_decision(rate, threshold)[0]
    if rate == fr.E3:
        assert mapper.stuff_decision(rate, 247) == (True, True)
        assert mapper.stuff_decision(rate, 248) == (True, False)
        assert mapper.stuff_decision(rate, 256) == (False, False)


def test_lane_round_trip():
    rates = [fr.DS3, fr.E3, fr.DS3, fr.E4, None, None, fr.E3, fr.E3, fr.DS3, fr.DS3, fr.DS3, fr.DS3]
    rng = random.Random(7)
    data = [bytes(rng.randrange(256) for _ in range(3000)) for _ in range(fr.CHANNELS)]
    stream, sources = mapper.build_lane(rates, data, 1, 2, offsets=[0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 400, 0],
                                        increments={2: [(0, 2), (0, 5)]}, decrements={9: [(0, 2)]})
    receiver = demapper.LaneReceiver(rates)
    received = [[] for _ in range(fr.CHANNELS)]
    for slot in stream:
        demapped = receiver.cycle(*slot)
        if demapped:
            received[demapped[0]] += demapped[1]
    for channel, source in enumerate(sources):
        if source is None:
            continue
        sent = list(itertools.islice(mapper.bits_of_bytes(data[channel]), source.delivered))
        assert received[channel] == sent, channel


def test_lane_positions():
    assert fr.lane_column_c3(0, 0, 0) == 73
    assert fr.lane_column_c3(83, 3, 2) == 1080
    assert fr.lane_column_c4(0, 0) == 41
    assert fr.lane_column_c4(259, 3) == 1080
    rates = [fr.DS3] * fr.CHANNELS
    for group, tug, byte_index in itertools.product(range(4), range(3), range(84)):
        column = fr.lane_column_c3(byte_index, group, tug)
        assert fr.fixed_container_index(column, rates) == (3 * group + tug, byte_index)


def test_nominal_increments():
    assert desync.nominal_increment(fr.DS3) == 11285203
    assert desync.nominal_increment(fr.E3) == 8669748
    assert desync.nominal_increment(fr.E4) == 35131046


def test_filter_arithmetic():
    nominal = desync.nominal_increment(fr.DS3)
    gains = desync.FILTER_GAINS_RESET
    assert desync.filter_update(fr.DS3, 0, 0, gains) == (nominal, 0)
    assert desync.filter_update(fr.DS3, 1, 0, gains) == (nominal + 2048 + 2, 512)
    assert desync.filter_update(fr.DS3, -1, 0, gains) == (nominal - 2048 - 2, -512)
    assert desync.filter_update(fr.DS3, 2047, 0, 0x00) == (nominal + 262143, (1 << 23) - 1)
    assert desync.filter_update(fr.DS3, -2048, 0, 0x00) == (nominal - 262144, -(1 << 23))
    assert desync.filter_update(fr.DS3, 0, -1, gains) == (nominal - 1, -1)
    assert desync.phase_error(fr.E4, 5000, 0, 0) == 2047
    assert desync.phase_error(fr.DS3, 256, 0, 7 << 25) == -7


def test_update_schedule():
    assert desync.update_period(3) == 64
    assert desync.update_period(5) == 48
    assert desync.update_start(4, 3, 0) == 16
    assert desync.update_effective(11, 3, 2) == (2 * 4 + 3 + 1) * 16


@pytest.mark.parametrize("rates, rate, worst", (
    ([fr.DS3] * 12, fr.DS3, 11),
    ([fr.E4, None, None] * 4, fr.E4, 3),
))
def test_arbiter_worst_wait(rates, rate, worst):
    arbiter = desync.Arbiter(rates)
    for channel, channel_rate in enumerate(rates):
        if channel_rate is not None:
            assert arbiter.carry(channel)
    waits = []
    while True:
        granted = arbiter.grant()
        if granted is None:
            break
        waits.append(granted[1])
    assert max(waits) == worst
    assert sorted(waits) == list(range(worst + 1))


def test_third_carry_dropped():
    arbiter = desync.Arbiter([fr.DS3] * 12)
    assert arbiter.carry(5)
    assert arbiter.carry(5)
    assert not arbiter.carry(5)
    assert arbiter.dropped[5] == 1


@pytest.mark.parametrize("rate, ppm", ((fr.DS3, 20), (fr.DS3, -20), (fr.E3, 20), (fr.E4, -20)))
def test_channel_start_and_fill(rate, ppm):
    rng = random.Random(ppm)
    data = bytes(rng.randrange(256) for _ in range(40000))
    channel = mapper.MapChannel(rate)
    row_bits = mapper.RATE_BITS[rate] * (1 + ppm * 1e-6) / 72000
    threshold = fr.THRESHOLD[rate]
    accepted = 0
    sent = []
    stuff = None
    first_row = None
    for row in range(3 * fr.C3_ROWS + 5):
        # the decision comes early in the row and the row's bits arrive during it
        if row % fr.decision_rows(rate) == 0:
            stuff = channel.decide(row)
            if channel.started and first_row is None:
                first_row = row
                assert channel.fill >= threshold
            if channel.started:
                assert abs(channel.fill - threshold) <= 16
        target = int((row + 1) * row_bits / 8)
        while accepted < target:
            channel.accept(data[accepted])
            accepted += 1
            if not channel.started:
                assert channel.fill <= threshold + fr.START_MARGIN
        if stuff is not None:
            sent += mapper.bits_of_bytes(channel.row(row, stuff))

    assert first_row == fr.C3_ROWS
    row_length = 8 * fr.container_columns(rate)
    rows = [mapper.bytes_of_bits(sent[start:start + row_length]) for start in range(0, len(sent), row_length)]
    bits, _ = demap_rows(rate, rows)
    expected = list(itertools.islice(mapper.bits_of_bytes(data[channel.dropped:]), len(bits)))
    assert bits == expected


ROW_CYCLES = mapper.LANE_FRAME_CYCLES / fr.C3_ROWS


def test_step_response():
    assert desync.delivery_updates(1, desync.FILTER_GAINS_RESET, ROW_CYCLES, 0.5) == (54, 54)
    assert desync.delivery_updates(1, desync.FILTER_GAINS_RESET, ROW_CYCLES, 0.9) == (154, 154)
    assert desync.delivery_updates(3, desync.FILTER_GAINS_RESET, ROW_CYCLES, 0.9)[1] <= 380
    segments = desync.step_response(1, desync.FILTER_GAINS_RESET, ROW_CYCLES, 0, 0, 4000 * 192)
    first_step = segments[1][2] * desync.update_period(1)
    assert first_step == pytest.approx(desync.step_bound(desync.FILTER_GAINS_RESET, 1), rel=1e-3)
    assert segments[-1][1] == pytest.approx(1.0, abs=0.01)


def read_case(name):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def test_ramp_case_is_current():
    words = read_case("ramp_response.hex")
    assert len(words) == 6 * 36 * 2
    low, high = desync.ramp_envelope(1, desync.FILTER_GAINS_RESET, ROW_CYCLES, 960, 36)
    for w in range(36):
        for value, word in ((low[w], words[2 * w]), (high[w], words[2 * w + 1])):
            signed = word - (1 << 32) if word >> 31 else word
            assert signed == round(value * 65536)


@pytest.mark.parametrize("gains, inside", ((0x75, True), (0x74, False), (0x76, False)))
def test_ramp_tolerance(gains, inside):
    # the bench's tolerance holds the integer loop at the reset gains and rejects a proportional shift off by one
    low, high = desync.ramp_envelope(1, desync.FILTER_GAINS_RESET, ROW_CYCLES, 960, 36)
    rng = random.Random(gains)
    for _ in range(4):
        latch_offset = rng.uniform(0, ROW_CYCLES)
        update_offset = rng.uniform(0, 192)
        measured = desync.quantized_ramp(-6.9, rng.uniform(-20, 20), rng.uniform(0, 8), latch_offset,
                                         update_offset, 1, gains, ROW_CYCLES, 960, 36)
        deviation = max(max(-6.9 * high[w] - value, value + 6.9 * low[w], 0.0)
                        for w, value in enumerate(measured))
        assert (deviation <= 0.75) == inside
