"""Desynchronizer arithmetic: NCO, phase filter, update schedule and arbiter."""

import math
from fractions import Fraction

from . import framing as fr
from . import mapper

NCO_BITS = 28
NCO_MODULUS = 1 << NCO_BITS
CLOCK_PERIOD_PS = 7518
RATE_BITS = mapper.RATE_BITS

TARGET = {fr.DS3: 256, fr.E3: 256, fr.E4: 1024}

ERROR_BITS = 12
ERROR_SCALE = 16
INTEGRAL_BITS = 24
INTEGRAL_FRACTION = 8
CORRECTION_BITS = 19

UPDATE_CYCLES = 16
FILTER_GAINS_RESET = 0x75

PENDING_LIMIT = 2
WAIT_LIMIT = 15


def nominal_increment(rate):
    exact = Fraction(RATE_BITS[rate] * CLOCK_PERIOD_PS * NCO_MODULUS, 8 * 10**12)
    return math.floor(exact + Fraction(1, 2))


def increment_per_ppm(rate):
    return nominal_increment(rate) / 1e6


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def phase_error(rate, written, carries, accumulator):
    """Latched filter input: fill less the NCO's part byte, less the target."""
    part = accumulator >> (NCO_BITS - 3)
    return saturate(written - 8 * carries - part - TARGET[rate], ERROR_BITS)


def filter_update(rate, error, integral, gains):
    """One channel update. Returns (increment, integral).

    Python's >> on a negative int is an arithmetic shift (floor), as in
    the RTL's >>>.
    """
    proportional_shift = gains & 0xF
    integral_shift = (gains >> 4) & 0xF
    scaled = error << ERROR_SCALE
    integral = saturate(integral + (scaled >> integral_shift), INTEGRAL_BITS)
    proportional = scaled >> proportional_shift
    correction = saturate(proportional + (integral >> INTEGRAL_FRACTION), CORRECTION_BITS)
    return nominal_increment(rate) + correction, integral


def update_slots(engines):
    assert 1 <= engines <= 6
    return -(-fr.CHANNELS // engines)


def update_period(engines):
    return update_slots(engines) * UPDATE_CYCLES


def update_start(channel, engines, round_number):
    """First cycle of a channel's update, counted from the end of reset."""
    return (round_number * update_slots(engines) + channel // engines) * UPDATE_CYCLES


def update_effective(channel, engines, round_number):
    return update_start(channel, engines, round_number) + UPDATE_CYCLES


def phase_step_per_update(increment_change, engines):
    """Output phase moved in one update period by an increment change, in bits."""
    return increment_change * 8 * update_period(engines) / NCO_MODULUS


def step_bound(gains, engines):
    """Phase change in the first update after a one-bit step of the error."""
    proportional_shift = gains & 0xF
    integral_shift = (gains >> 4) & 0xF
    change = (1 << ERROR_SCALE >> proportional_shift) + (1 << ERROR_SCALE >> integral_shift >> INTEGRAL_FRACTION)
    return phase_step_per_update(change, engines)


def loop_figures(gains, engines):
    """Proportional and integral gain per update, damping and time constant."""
    proportional_shift = gains & 0xF
    integral_shift = (gains >> 4) & 0xF
    scale = 8 * update_period(engines) / NCO_MODULUS
    proportional = 2.0 ** (ERROR_SCALE - proportional_shift) * scale
    integral = 2.0 ** (ERROR_SCALE - integral_shift - INTEGRAL_FRACTION) * scale
    damping = proportional / (2 * math.sqrt(integral))
    time_constant = update_period(engines) / proportional
    return proportional, integral, damping, time_constant


class Arbiter:
    """One byte a cycle: E4 channels by lowest number, others in rotation."""

    def __init__(self, rates):
        self.rates = list(rates)
        self.pending = [[] for _ in range(fr.CHANNELS)]
        self.pointer = 0
        self.dropped = [0] * fr.CHANNELS

    def carry(self, channel):
        """Returns False when the carry is dropped (pending count at its limit)."""
        if len(self.pending[channel]) >= PENDING_LIMIT:
            self.dropped[channel] += 1
            return False
        self.pending[channel].append(0)
        return True

    def grant(self):
        """Returns (channel, wait) of the byte sent this cycle, or None."""
        chosen = None
        for channel in range(0, fr.CHANNELS, 3):
            if self.rates[channel] == fr.E4 and self.pending[channel]:
                chosen = channel
                break
        if chosen is None:
            for step in range(fr.CHANNELS):
                channel = (self.pointer + step) % fr.CHANNELS
                if self.rates[channel] != fr.E4 and self.pending[channel]:
                    chosen = channel
                    self.pointer = (channel + 1) % fr.CHANNELS
                    break
        result = None
        if chosen is not None:
            wait = self.pending[chosen].pop(0)
            result = (chosen, min(wait, WAIT_LIMIT))
        for ages in self.pending:
            for index in range(len(ages)):
                ages[index] += 1
        return result


class Channel:
    def __init__(self, rate):
        self.rate = rate
        self.written = 0
        self.carries = 0
        self.accumulator = 0
        self.increment = nominal_increment(rate)
        self.integral = 0
        self.error = 0
        self.running = False
        self.locked = False
        self.store = []
        self.fill_low = None
        self.fill_high = None
        self.store_high = 0


class Desync:
    """Desynchronizer of one partition, one call of cycle() per clk cycle."""

    def __init__(self, rates, engines=3, gains=FILTER_GAINS_RESET):
        self.rates = list(rates)
        self.engines = engines
        self.gains = gains
        self.channels = [Channel(rate) if rate in TARGET else None for rate in self.rates]
        for channel in range(0, fr.CHANNELS, 3):
            if self.rates[channel] == fr.E4:
                self.channels[channel + 1] = None
                self.channels[channel + 2] = None
        self.arbiter = Arbiter([rate if self.channels[c] else None for c, rate in enumerate(self.rates)])
        self.time = 0
        self.results = []
        self.underflows = 0

    def _schedule(self):
        if self.time % UPDATE_CYCLES:
            return
        for channel, increment, integral in self.results:
            state = self.channels[channel]
            state.increment = increment
            state.integral = integral
        self.results = []
        slot = (self.time // UPDATE_CYCLES) % update_slots(self.engines)
        for engine in range(self.engines):
            channel = engine + slot * self.engines
            if channel >= fr.CHANNELS or self.channels[channel] is None:
                continue
            state = self.channels[channel]
            if state.locked:
                increment, integral = filter_update(state.rate, state.error, state.integral, self.gains)
            else:
                increment, integral = nominal_increment(state.rate), 0
            self.results.append((channel, increment, integral))

    def cycle(self, channel=None, bits=(), events=()):
        """Advance one cycle; channel, bits and events come from the demapper.

        Returns (channel, byte, wait) for a byte sent on trib_out, else None.
        """
        self._schedule()

        sent = None
        granted = self.arbiter.grant()
        if granted is not None:
            out_channel, wait = granted
            state = self.channels[out_channel]
            if len(state.store) < 8:
                self.underflows += 1
                value = 0
            else:
                value = 0
                for bit in state.store[:8]:
                    value = (value << 1) | bit
                del state.store[:8]
            sent = (out_channel, value, wait)

        for state_channel, state in enumerate(self.channels):
            if state is None or not state.running:
                continue
            total = state.accumulator + state.increment
            state.accumulator = total % NCO_MODULUS
            if total >= NCO_MODULUS and self.arbiter.carry(state_channel):
                state.carries += 1

        if channel is not None and self.channels[channel] is not None:
            state = self.channels[channel]
            state.written += len(bits)
            state.store.extend(bits)
            state.store_high = max(state.store_high, len(state.store))
            if not state.running and state.written - 8 * state.carries >= TARGET[state.rate]:
                state.running = True
            if state.running and events:
                state.error = phase_error(state.rate, state.written, state.carries, state.accumulator)
                state.locked = True
            if state.locked:
                fill = state.written - 8 * state.carries
                state.fill_low = fill if state.fill_low is None else min(state.fill_low, fill)
                state.fill_high = fill if state.fill_high is None else max(state.fill_high, fill)

        self.time += 1
        return sent


def ramp_response(rate, engines, gains, updates, event_cycles):
    """Closed-loop response of the linear loop to a one-bit phase step.

    The phase is kept as a real number, so byte and bit quantization are
    left out. The error is latched every event_cycles cycles, as the
    demapper's events latch it. Returns the output phase moved in each
    update period by the increment change.
    """
    period = update_period(engines)
    proportional_shift = gains & 0xF
    integral_shift = (gains >> 4) & 0xF
    true_error = 1.0
    latched = 1.0
    integral = 0.0
    steps = []
    time = 0
    next_event = event_cycles
    for _ in range(updates):
        scaled = latched * (1 << ERROR_SCALE)
        integral += scaled / (1 << integral_shift)
        change = scaled / (1 << proportional_shift) + integral / (1 << INTEGRAL_FRACTION)
        step = phase_step_per_update(change, engines)
        steps.append(step)
        true_error -= step
        time += period
        while time >= next_event:
            latched = true_error
            next_event += event_cycles
    return steps


def loop_phase(engines, gains, latch_times, update_offset, duration, error_at, rate=fr.DS3,
               integral=0, exact=False):
    """Output phase of one channel's loop, in bits against its starting increment.

    error_at(time, phase) gives the error latched at each of latch_times.
    The channel's updates read the latest latched error at update_offset
    and every update period after it, and each new increment takes effect
    UPDATE_CYCLES later. With exact the latched error and the filter use
    the RTL's integer arithmetic; otherwise the loop is linear. Returns
    segments (start, phase, slope), the phase in bits at start and its
    slope in bits a cycle until the next segment.
    """
    period = update_period(engines)
    proportional_shift = gains & 0xF
    integral_shift = (gains >> 4) & 0xF
    scale = 8 / NCO_MODULUS
    if exact:
        start_increment, _ = filter_update(rate, 0, integral, gains)
    else:
        start_increment = integral / (1 << INTEGRAL_FRACTION)
    segments = [(0, 0.0, 0.0)]
    latches = iter(sorted(latch_times))
    latch = next(latches, None)
    latched = 0
    read = update_offset
    while read < duration:
        while latch is not None and latch <= read:
            latched = error_at(latch, phase_at(segments, latch))
            latch = next(latches, None)
        if exact:
            increment, integral = filter_update(rate, latched, integral, gains)
            slope = (increment - start_increment) * scale
        else:
            scaled = latched * (1 << ERROR_SCALE)
            integral += scaled / (1 << integral_shift)
            correction = scaled / (1 << proportional_shift) + integral / (1 << INTEGRAL_FRACTION)
            slope = (correction - start_increment) * scale
        effective = read + UPDATE_CYCLES
        segments.append((effective, phase_at(segments, effective), slope))
        read += period
    return segments


def phase_at(segments, time):
    for start, phase, slope in reversed(segments):
        if start <= time:
            return phase + slope * (time - start)
    return 0.0


def window_means(segments, window, count, origin=0):
    """Phase averaged over each of count windows of window cycles from origin."""
    edges = [start for start, _, _ in segments]
    means = []
    for w in range(count):
        low, high = origin + w * window, origin + (w + 1) * window
        points = [low] + [edge for edge in edges if low < edge < high] + [high]
        area = 0.0
        for left, right in zip(points, points[1:]):
            area += (phase_at(segments, left) + phase_at(segments, right)) / 2 * (right - left)
        means.append(area / window)
    return means


def step_response(engines, gains, latch_cycles, latch_offset, update_offset, duration):
    """Linear loop after a one-bit step of the input phase, latched first at latch_offset."""
    latch_times = [latch_offset + k * latch_cycles for k in range(int(duration / latch_cycles) + 2)]
    return loop_phase(engines, gains, latch_times, update_offset, duration,
                      lambda time, phase: 1.0 - phase)


def delivery_updates(engines, gains, latch_cycles, fraction, offsets=8):
    """Updates from the latch of a one-bit step until the phase has moved by fraction of it.

    Returns the fewest and most over the phase of the update schedule
    against the latch.
    """
    period = update_period(engines)
    counts = []
    for index in range(offsets):
        update_offset = index * period / offsets
        segments = step_response(engines, gains, latch_cycles, 0, update_offset, 4000 * period)
        for start, phase, slope in segments:
            if phase >= fraction:
                counts.append(round((start - UPDATE_CYCLES - update_offset) / period))
                break
    return min(counts), max(counts)


def ramp_envelope(engines, gains, latch_cycles, window, count, latch_steps=32, update_steps=8):
    """Lowest and highest window phase after a one-bit step at cycle 0.

    The step is latched first between 0 and latch_cycles after it, and the
    channel's updates fall anywhere in the update period; both are swept.
    """
    period = update_period(engines)
    low = [math.inf] * count
    high = [-math.inf] * count
    for latch_index in range(latch_steps + 1):
        for update_index in range(update_steps):
            segments = step_response(engines, gains, latch_cycles, latch_index * latch_cycles / latch_steps,
                                     update_index * period / update_steps, count * window)
            for w, mean in enumerate(window_means(segments, window, count)):
                low[w] = min(low[w], mean)
                high[w] = max(high[w], mean)
    return low, high


def quantized_ramp(step, ppm, start_phase, latch_offset, update_offset, engines, gains, latch_cycles,
                   window, count, settle_cycles=400000, rate=fr.DS3):
    """Window phases of a channel after an input step less those of its twin without it.

    Both run the RTL's integer filter on an error of whole bits, from a
    tributary at ppm, and settle for settle_cycles before the step. The
    step is latched first at latch_offset, and an update is read at
    update_offset, both counted from the step. Returns the differences,
    which the linear step response times step approximates.
    """
    period = update_period(engines)
    scale = 8 / NCO_MODULUS
    offset = 8 * nominal_increment(rate) * ppm * 1e-6 / NCO_MODULUS
    integral = round(offset / scale * (1 << INTEGRAL_FRACTION))
    start_increment, _ = filter_update(rate, 0, integral, gains)
    slope = offset - (start_increment - nominal_increment(rate)) * scale

    # loop time 0 is an update well before the step
    step_time = period * math.ceil(settle_cycles / period) - update_offset
    first_latch = step_time + latch_offset - latch_cycles * math.ceil(settle_cycles / latch_cycles)
    duration = step_time + count * window
    latch_times = [first_latch + k * latch_cycles for k in range(int((duration - first_latch) / latch_cycles) + 1)]
    means = []
    for size in (0.0, step):
        def error_at(time, phase, size=size):
            source = start_phase + slope * time + (size if time >= step_time else 0.0)
            return saturate(math.floor(source - phase), ERROR_BITS)
        segments = loop_phase(engines, gains, latch_times, 0, duration, error_at, rate, integral, exact=True)
        means.append(window_means(segments, window, count, step_time))
    return [moved - twin for twin, moved in zip(*means)]


def lane_run(rates, frames, seed=1, ppm=None, offsets=None, increments=None,
             decrements=None, corrupt=False, engines=3, gains=FILTER_GAINS_RESET):
    """Builds a received lane, demaps it and runs the desynchronizer on it.

    Returns the channel sources (what was sent), the bytes sent on
    trib_out for each channel, the desynchronizer and the events seen.
    """
    import random
    from . import demapper
    rng = random.Random(seed)
    length = frames * 2200 + 2000
    data = [bytes(rng.randrange(256) for _ in range(length)) for _ in range(fr.CHANNELS)]
    stream, sources = mapper.build_lane(rates, data, frames, seed, ppm=ppm, offsets=offsets,
                                        increments=increments, decrements=decrements, corrupt=corrupt)
    receiver = demapper.LaneReceiver(rates)
    unit = Desync(rates, engines, gains)
    output = [[] for _ in range(fr.CHANNELS)]
    events = [[] for _ in range(fr.CHANNELS)]
    waits = {}
    for slot in stream:
        demapped = receiver.cycle(*slot)
        if demapped:
            channel, bits, channel_events = demapped
            events[channel].extend(kind for _, kind in channel_events)
            sent = unit.cycle(channel, bits, channel_events)
        else:
            sent = unit.cycle()
        if sent:
            channel, value, wait = sent
            output[channel].append(value)
            waits[rates[channel]] = max(waits.get(rates[channel], 0), wait)
    return {"data": data, "stream": stream, "sources": sources, "output": output,
            "events": events, "desync": unit, "waits": waits}


SWING = [-20, 20, 0, -20, 20, 10, -10, 20, -20, 5, -5, 20]


def worst_waits(rates, cycles=60000, seeds=8):
    """Largest arbiter wait of each rate over aligned and random NCO phases."""
    import random
    worst = {}
    for seed in range(seeds):
        for aligned in (True, False):
            rng = random.Random(seed)
            arbiter = Arbiter(rates)
            accumulators = {}
            increments = {}
            for channel, rate in enumerate(rates):
                if rate is None:
                    continue
                accumulators[channel] = 0 if aligned else rng.randrange(NCO_MODULUS)
                ppm = rng.choice((-20, 0, 20, rng.uniform(-20, 20)))
                increments[channel] = int(nominal_increment(rate) * (1 + ppm * 1e-6))
            for _ in range(cycles):
                granted = arbiter.grant()
                if granted:
                    rate = rates[granted[0]]
                    worst[rate] = max(worst.get(rate, 0), granted[1])
                for channel in accumulators:
                    total = accumulators[channel] + increments[channel]
                    accumulators[channel] = total % NCO_MODULUS
                    if total >= NCO_MODULUS:
                        arbiter.carry(channel)
            assert not any(arbiter.dropped)
    return worst


WAIT_LANES = {
    "4 E4": [fr.E4, None, None] * fr.GROUPS,
    "1 E4, 9 DS3": [fr.E4, None, None] + [fr.DS3] * 9,
    "2 E4, 6 DS3": [fr.E4, None, None, fr.E4, None, None] + [fr.DS3] * 6,
    "12 DS3": [fr.DS3] * fr.CHANNELS,
    "12 E3": [fr.E3] * fr.CHANNELS,
}


def fill_runs(frames=20):
    """The lanes whose fill ranges the desynchronizer document gives."""
    ds3 = [fr.DS3] * fr.CHANNELS
    yield "12 DS3, corrupted C bits, pointer moves", lane_run(
        ds3, frames, ppm=SWING, offsets=[0] * 7 + [300] + [0] * 4,
        increments={4: [(frame, row) for frame in (1, 2) for row in (2, 5, 8)]},
        decrements={8: [(frame, row) for frame in (3, 4) for row in (2, 5, 8)]},
        corrupt=True)
    yield "12 E3", lane_run([fr.E3] * fr.CHANNELS, frames, ppm=SWING)
    yield "4 E4", lane_run([fr.E4, None, None] * fr.GROUPS, frames, ppm=SWING)
    yield "2 E4, 4 DS3, 4 E3", lane_run(
        [fr.E4, None, None, fr.DS3, fr.E3, fr.DS3, fr.E4, None, None, fr.E3, fr.E3, fr.DS3],
        frames, ppm=SWING)


def update_span(counts):
    low, high = counts
    return f"{low}" if low == high else f"{low}-{high}"


RAMP_STEP = -6.9


def ramp_deviation(row_cycles, starts=400, engines=1, window=960, count=36):
    """Largest distance of the integer loop's twin difference from the linear step response."""
    import random
    rng = random.Random(1)
    worst = 0.0
    for _ in range(starts):
        latch_offset = rng.uniform(0, row_cycles)
        update_offset = rng.uniform(0, update_period(engines))
        ppm = rng.uniform(-20, 20)
        measured = quantized_ramp(RAMP_STEP, ppm, rng.uniform(0, 8), latch_offset, update_offset, engines,
                                  FILTER_GAINS_RESET, row_cycles, window, count)
        linear = window_means(step_response(engines, FILTER_GAINS_RESET, row_cycles, latch_offset,
                                            update_offset, count * window), window, count)
        worst = max(worst, max(abs(value - RAMP_STEP * unit) for value, unit in zip(measured, linear)))
    print(f"ramp: a {RAMP_STEP} bit step from {starts} random starts, E = {engines}: the integer loop lies "
          f"within {worst:.3f} bit of the linear one in every window of {window} cycles")
    low, high = ramp_envelope(engines, FILTER_GAINS_RESET, row_cycles, window, count)
    for gains in (FILTER_GAINS_RESET - 1, FILTER_GAINS_RESET + 1, FILTER_GAINS_RESET - 0x10,
                  FILTER_GAINS_RESET + 0x10):
        other_low, other_high = ramp_envelope(engines, gains, row_cycles, window, count)
        gap = max(max(other_low[w] - high[w], low[w] - other_high[w]) for w in range(count))
        print(f"ramp: FILTER_GAINS 0x{gains:02x} lies {-RAMP_STEP * gap:.2f} bit outside the range of "
              f"0x{FILTER_GAINS_RESET:02x} at this step")


def main():
    import sys
    row_cycles = mapper.LANE_FRAME_CYCLES / fr.C3_ROWS
    print("rate  increment  lsb/ppm")
    for rate in (fr.DS3, fr.E3, fr.E4):
        print(f"{fr.RATE_NAMES[rate]:4} {nominal_increment(rate):10d} {increment_per_ppm(rate):8.3f}")
    print("engines period  kp        ki          damping  first-step  ramp-ds3/e4  ramp-e3  overshoot")
    for engines in range(1, 7):
        proportional, integral, damping, _ = loop_figures(FILTER_GAINS_RESET, engines)
        row = ramp_response(fr.DS3, engines, FILTER_GAINS_RESET, 20000, row_cycles)
        subframe = ramp_response(fr.E3, engines, FILTER_GAINS_RESET, 20000, 3 * row_cycles)
        phase = 0.0
        overshoot = 0.0
        for step in subframe:
            phase += step
            overshoot = max(overshoot, phase - 1)
        print(f"{engines:7d} {update_period(engines):6d}  {proportional:.6f}  {integral:.3e}  {damping:.3f}"
              f"    {step_bound(FILTER_GAINS_RESET, engines):.5f}     {max(row):.5f}      {max(subframe):.5f}"
              f"  {overshoot:.3f}")
    print("engines  half-ds3/e4  90%-ds3/e4  peak-ds3/e4  half-e3  90%-e3  peak-e3  (updates from the latch)")
    for engines in range(1, 7):
        figures = []
        for latch_cycles in (row_cycles, 3 * row_cycles):
            half = update_span(delivery_updates(engines, FILTER_GAINS_RESET, latch_cycles, 0.5))
            most = update_span(delivery_updates(engines, FILTER_GAINS_RESET, latch_cycles, 0.9))
            segments = step_response(engines, FILTER_GAINS_RESET, latch_cycles, 0, 0,
                                     4000 * update_period(engines))
            figures += [half, most, f"{max(phase for _, phase, _ in segments):.3f}"]
        print(f"{engines:7d}  " + "  ".join(f"{figure:>10}" for figure in figures))
    if "ramp" in sys.argv[1:]:
        ramp_deviation(row_cycles)
    if "waits" in sys.argv[1:]:
        for name, rates in WAIT_LANES.items():
            waits = {fr.RATE_NAMES[rate]: wait for rate, wait in worst_waits(rates).items()}
            print(f"{name}: worst waits {waits}")
    if "fill" not in sys.argv[1:]:
        return
    for name, run in fill_runs():
        ranges = {}
        for state in run["desync"].channels:
            if state:
                low, high = ranges.get(state.rate, (state.fill_low, state.fill_high))
                ranges[state.rate] = (min(low, state.fill_low), max(high, state.fill_high))
        matched = all(bytes(run["output"][channel]) == run["data"][channel][:len(run["output"][channel])]
                      for channel, source in enumerate(run["sources"]) if source)
        fills = ", ".join(f"{fr.RATE_NAMES[rate]} {low} to {high}" for rate, (low, high) in sorted(ranges.items()))
        waits = {fr.RATE_NAMES[rate]: wait for rate, wait in run["waits"].items()}
        print(f"{name}: fill {fills}; output matches {matched}, waits {waits}, "
              f"drops {sum(run['desync'].arbiter.dropped)}, underflows {run['desync'].underflows}")

if __name__ == "__main__":
    main()
