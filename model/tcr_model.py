#!/usr/bin/env python3

import math

from gen_sine_rom import quarter_table

SINE = quarter_table()

FRACTION = 28                          # timing position and step fraction bits
ONE = 1 << FRACTION
POSITION_START = 2 * ONE
STEP_MIN = 5 * ONE // 4
STEP_MAX = 15 * ONE
CORRECTION_LIMIT = ONE // 2
LOOP_DELAY = 14                        # NCO register update to the update it causes
DETECTOR_SHIFT = 10
EST_MIN_RESET = 0x0100

HEADER = 90
SLOT = 90
PILOT_BLOCK = 36
PILOT_EVERY = 16


# FIXED-POINT HELPERS

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# FARROW INTERPOLATOR

def farrow(xm1, x0, x1, x2, mu):
    a = x2 - x1 - x0 + xm1
    b = -x2 + 3 * x1 - x0 - xm1
    s = round_shift(a * mu, 8) + 4 * b
    return saturate(round_shift(s * mu, 12) + 2 * x0, 12)


# SINE TABLE AND DEROTATOR

def sine_cosine(phase):
    index = (phase >> 23) & 0x1FF
    quadrant = index >> 7
    low = SINE[index & 0x7F]
    high = SINE[127 - (index & 0x7F)]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def derotate(xi, xq, sine, cosine):
    yi = saturate(round_shift(xi * cosine + xq * sine, 11), 12)
    yq = saturate(round_shift(xq * cosine - xi * sine, 11), 12)
    return yi, yq


# BAND-EDGE FILTERS AND DETECTOR

def rotate_quarter(re, im, turns):
    turns &= 3
    if turns == 0:
        return re, im
    if turns == 1:
        return -im, re
    if turns == 2:
        return -re, -im
    return im, -re


def band_edge(window, coefficients):
    """window[k] is x[n-k] (k = 0 newest); coefficients are p[0] .. p[centre]."""
    centre = len(coefficients) - 1
    ui = uq = li = lq = 0
    for k, (xi, xq) in enumerate(window):
        p = coefficients[k if k <= centre else 2 * centre - k]
        pi = round_shift(p * xi, 11)
        pq = round_shift(p * xq, 11)

        # Rotation counted from the centre tap, so the sign of the timing
        # error does not change with the number of taps
        ri, rq = rotate_quarter(pi, pq, k - centre)
        ui += ri
        uq += rq
        ri, rq = rotate_quarter(pi, pq, centre - k)
        li += ri
        lq += rq
    return (saturate(ui, 16), saturate(uq, 16)), (saturate(li, 16), saturate(lq, 16))


def detector(upper, lower, freq_trim=0):
    ui, uq = upper
    li, lq = lower
    timing = saturate(round_shift(ui * lq - uq * li, DETECTOR_SHIFT), 16)
    power = saturate(round_shift(ui * ui + uq * uq - li * li - lq * lq, DETECTOR_SHIFT), 16)
    return timing, saturate(power - freq_trim, 16)


# LOOP FILTER

class LoopFilter:
    def __init__(self, kp_shift, ki_shift, closed=True):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.closed = closed
        self.integ_wide = 0            # 48 bits, 16 below the output LSB
        self.prop = 0

    @property
    def integ(self):
        return self.integ_wide >> 16

    def update(self, error):
        if not self.closed:
            return
        self.prop = (error << 16) >> self.kp_shift
        self.integ_wide = saturate(self.integ_wide + ((error << 32) >> self.ki_shift), 48)


# TIMING NCO

class TimingNco:
    def __init__(self, step):
        self.step = step
        self.position = POSITION_START
        self.correction = 0            # proportional corrections not yet applied

    def step_in_use(self, integ):
        return max(STEP_MIN, min(STEP_MAX, self.step + integ))

    def take_pair(self, integ, prop=None):
        """Returns the emitted lanes as (base, mu) for one taken pair."""
        step = self.step_in_use(integ)
        position = self.position - 2 * ONE
        lanes = []
        while len(lanes) < 2 and position < 2 * ONE:
            lanes.append((position >> FRACTION, (position >> 18) & 0x3FF))
            position += step

        total = self.correction + (prop or 0)
        applied = max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, total))
        self.correction = saturate(total - applied, 36)
        self.position = position + applied
        return lanes

    def idle_update(self, prop):
        self.correction = saturate(self.correction + prop, 36)


# CARRIER NCO

class CarrierNco:
    def __init__(self, freq):
        self.freq = freq & 0xFFFFFFFF
        self.phase = 0

    def freq_in_use(self, integ, prop):
        return (self.freq + integ + prop) & 0xFFFFFFFF

    def phases(self, lanes, freq):
        phases = [(self.phase + n * freq) & 0xFFFFFFFF for n in range(lanes)]
        self.phase = (self.phase + lanes * freq) & 0xFFFFFFFF
        return phases


# CYCLE-LEVEL FRONT END AND LOOPS

class Config:
    def __init__(self, step, freq=0, timing_gain=(1, 11), carrier_gain=(12, 9),
                 coefficients=None, timing_loop=True, carrier_loop=True, freq_trim=0,
                 gear=None):
        self.step = step
        self.freq = freq
        self.timing_gain = timing_gain
        self.carrier_gain = carrier_gain
        self.coefficients = coefficients
        self.timing_loop = timing_loop
        self.carrier_loop = carrier_loop
        self.freq_trim = freq_trim
        self.gear = gear or []         # (cycle, timing_gain or None, carrier_gain or None)


class Trace:
    def __init__(self):
        self.interpolants = []         # (i, q, strobe cycle, position in stream samples)
        self.symbols = []              # on-time interpolants
        self.errors = []               # (strobe cycle of the newest tap, cycle used, et, ef)
        self.step_now = []             # per symbol, step in use at its strobe
        self.freq_now = []             # per symbol, frequency word in use at its strobe


def run_front_end(pairs, config):
    """Runs the window, NCOs, Farrow, derotator and both loops cycle by cycle.

    Cycle t takes pair t. An interpolant strobed in cycle k is in the loop filter
    output register at the end of cycle k + LOOP_DELAY - 2 and is first used by the
    NCO update of cycle k + LOOP_DELAY - 1.
    """
    coefficients = config.coefficients
    centre = len(coefficients) - 1
    timing = TimingNco(config.step)
    carrier = CarrierNco(config.freq)
    timing_filter = LoopFilter(*config.timing_gain, closed=config.timing_loop)
    carrier_filter = LoopFilter(*config.carrier_gain, closed=config.carrier_loop)
    gears = sorted(config.gear)
    trace = Trace()
    pending = []                       # (cycle visible, strobe cycle, et, ef)
    window = []
    stream = trace.interpolants

    for cycle, pair in enumerate(pairs):
        while gears and gears[0][0] <= cycle:
            _, timing_gain, carrier_gain = gears.pop(0)
            if timing_gain:
                timing_filter.kp_shift, timing_filter.ki_shift = timing_gain
            if carrier_gain:
                carrier_filter.kp_shift, carrier_filter.ki_shift = carrier_gain

        # Loop filter outputs that become visible this cycle
        prop = None
        while pending and pending[0][0] <= cycle:
            _, strobe, et, ef = pending.pop(0)
            timing_filter.update(et)
            carrier_filter.update(ef)
            prop = timing_filter.prop if timing_filter.closed else None
            trace.errors.append((strobe, cycle, et, ef))

        # Window of the last three pairs, w[0] oldest
        window = (window + [(pair[0], pair[1]), (pair[2], pair[3])])[-6:]
        if cycle < 2:
            continue

        step = timing.step_in_use(timing_filter.integ)
        freq = carrier.freq_in_use(carrier_filter.integ, carrier_filter.prop)
        lanes = timing.take_pair(timing_filter.integ, prop)
        phases = carrier.phases(len(lanes), freq)

        for (base, mu), phase in zip(lanes, phases):
            points = window[base + 1:base + 5]
            xi = farrow(points[0][0], points[1][0], points[2][0], points[3][0], mu)
            xq = farrow(points[0][1], points[1][1], points[2][1], points[3][1], mu)
            sine, cosine = sine_cosine(phase)
            yi, yq = derotate(xi, xq, sine, cosine)
            position = 2 * cycle - 2 + base + mu / 1024.0
            stream.append((yi, yq, cycle, position))
            index = len(stream) - 1
            if index % 2 == 0:
                trace.symbols.append((yi, yq))
                trace.step_now.append(step)
                trace.freq_now.append(freq)

            # Filter for the on-time interpolant now at the centre tap
            middle = index - centre
            if middle % 2 == 0 and middle >= centre:
                taps = [(stream[index - k][0], stream[index - k][1]) for k in range(2 * centre + 1)]
                upper, lower = band_edge(taps, coefficients)
                et, ef = detector(upper, lower, config.freq_trim)
                pending.append((cycle + LOOP_DELAY - 1, cycle, et, ef))

    return trace


# PROTOTYPE COEFFICIENTS

def prototype(rolloff, taps):
    """Band-edge prototype p[0] .. p[centre] as 12-bit integers (11 fraction bits).

    Lowpass image of the RRC spectrum's slope across the roll-off band, sampled at
    T/2, with a Hann window over taps + 1 points and the centre tap at 2047.
    """
    centre = (taps - 1) // 2
    values = []
    for k in range(centre + 1):
        d = k - centre
        u = rolloff * d
        if abs(abs(u) - 1.0) < 1e-12:
            shape = math.pi / 4
        else:
            shape = math.cos(math.pi * u / 2) / (1.0 - u * u)
        values.append(shape * (0.5 + 0.5 * math.cos(math.pi * d / (centre + 1))))
    return [int(math.floor(2047 * v / values[-1] + 0.5)) for v in values]


ROLLOFFS = (0.35, 0.25, 0.20)          # roll-off index 0, 1, 2


# FRAME GRID

def frame_blocks(slots, pilots):
    """Reference blocks of one frame as (offset, length)."""
    blocks = [(0, HEADER)]
    if pilots:
        offset = HEADER
        for slot in range(1, slots):
            offset += SLOT
            if slot % PILOT_EVERY == 0:
                blocks.append((offset, PILOT_BLOCK))
                offset += PILOT_BLOCK
    return blocks


def frame_length(slots, pilots):
    count = (slots - 1) // PILOT_EVERY if pilots else 0
    return HEADER + SLOT * slots + PILOT_BLOCK * count


def grid(origin, descriptors, symbols):
    """Reference blocks (start, length, pilots flag of the frame) up to symbol count."""
    blocks = []
    start = origin
    index = 0
    while start < symbols:
        slots, pilots = descriptors[min(index, len(descriptors) - 1)]
        for offset, length in frame_blocks(slots, pilots):
            if start + offset + length <= symbols:
                blocks.append((start + offset, length, pilots))
        start += frame_length(slots, pilots)
        index += 1
    return blocks


# REFERENCE PHASE

ATAN = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(14)]


def fourth_power(zi, zq):
    si = saturate(round_shift(zi * zi - zq * zq, 8), 17)
    sq = saturate(round_shift(2 * zi * zq, 8), 17)
    fi = saturate(round_shift(si * si - sq * sq, 10), 16)
    fq = saturate(round_shift(2 * si * sq, 10), 16)
    return fi, fq


def cordic(xi, xq):
    """Vectoring CORDIC: angle (2^16 a turn) and magnitude times 1.6468."""
    angle = 0
    if xi < 0:
        xi, xq, angle = -xi, -xq, 32768
    for i in range(14):
        if xq >= 0:
            xi, xq, angle = xi + (xq >> i), xq - (xi >> i), angle + ATAN[i]
        else:
            xi, xq, angle = xi - (xq >> i), xq + (xi >> i), angle - ATAN[i]
    return angle & 0xFFFF, xi


def reference_estimate(symbols):
    """Raw phase (2^16 a turn, modulo a quarter turn) and magnitude of one block."""
    ai = aq = 0
    for zi, zq in symbols:
        fi, fq = fourth_power(zi, zq)
        ai += fi
        aq += fq

    # Every header and pilot symbol has a fourth power of -1
    angle, magnitude = cordic(-ai, -aq)
    shift = 6 if len(symbols) == HEADER else 5
    return angle >> 2, saturate(magnitude >> shift, 16)


def unwrap(raw, previous):
    step = wrap(raw - previous, 14)
    return (previous + step) & 0xFFFF


def reference_phases(symbols, blocks, est_min=EST_MIN_RESET):
    """Per block: (start, length, pilots, phase, magnitude, held)."""
    estimates = []
    previous = None
    for start, length, pilots in blocks:
        raw, magnitude = reference_estimate(symbols[start:start + length])
        if previous is None:
            phase = wrap(raw, 14) & 0xFFFF
            held = magnitude < est_min
        elif magnitude < est_min:
            phase = previous
            held = True
        else:
            phase = unwrap(raw, previous)
            held = False
        estimates.append((start, length, pilots, phase, magnitude, held))
        previous = phase
    return estimates


# PHASE INTERPOLATION AND OUTPUT DEROTATION

def half_symbol_slope(delta, span):
    magnitude = (abs(delta) * 65536 + span) // (2 * span)
    return magnitude if delta >= 0 else -magnitude


def interpolate_phases(estimates, symbols):
    """Output phase (2^32 a turn) per symbol, None where no closing estimate exists."""
    phases = [None] * symbols
    first_end = estimates[0][0] + estimates[0][1] if estimates else symbols
    for s in range(min(first_end, symbols)):
        phases[s] = estimates[0][3] << 16
    for a, b in zip(estimates, estimates[1:]):
        start_a, length_a, pilots_a, phase_a, _, _ = a
        start_b, length_b, _, phase_b, _, _ = b
        end_a = start_a + length_a
        end_b = start_b + length_b
        if not pilots_a:
            for s in range(end_a, end_b):
                phases[s] = 0
            continue
        centre_a2 = 2 * start_a + length_a - 1
        span = (2 * start_b + length_b - 1 - centre_a2) // 2
        delta = wrap(phase_b - phase_a, 16)
        slope = half_symbol_slope(delta, span)
        for s in range(end_a, end_b):
            phases[s] = ((phase_a << 16) + slope * (2 * s - centre_a2)) & 0xFFFFFFFF
    return phases


def correct_output(symbols, phases):
    output = []
    for (zi, zq), phase in zip(symbols, phases):
        if phase is None:
            break
        sine, cosine = sine_cosine(phase)
        output.append(derotate(zi, zq, sine, cosine))
    return output


# REGISTER WORDS

def step_word(symbol_rate, sample_rate=270e6):
    return int(math.floor(sample_rate / (2 * symbol_rate) * ONE + 0.5))


def freq_word(offset, symbol_rate):
    return int(math.floor(offset / (2 * symbol_rate) * 2 ** 32 + 0.5)) & 0xFFFFFFFF


def freq_hz(word, symbol_rate):
    return wrap(word, 32) / 2 ** 32 * 2 * symbol_rate
