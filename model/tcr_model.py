#!/usr/bin/env python3

import collections
import functools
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
SLOPE_DELAY = 29                       # the same for the slope of a reference block
DETECTOR_SHIFT = 10
EST_MIN_RESET = 0x0100

HEADER = 90
SLOT = 90
PILOT_BLOCK = 36
PILOT_EVERY = 16
SOF = 0x18D2E82
SOF_LENGTH = 26
LONGEST_FRAME = 33282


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
    for d in range(centre + 1):
        p = coefficients[centre - d]
        older = window[centre + d]
        newer = window[centre - d]

        # Taps d either side of the centre share one product: j^-d is j^d for even d and
        # -j^d for odd d, so the newer tap is added or subtracted before the multiply
        if d == 0:
            si, sq = older
        elif d % 2 == 0:
            si, sq = older[0] + newer[0], older[1] + newer[1]
        else:
            si, sq = older[0] - newer[0], older[1] - newer[1]
        pi = round_shift(p * si, 11)
        pq = round_shift(p * sq, 11)

        # Rotation counted from the centre tap, so the sign of the timing
        # error does not change with the number of taps
        ri, rq = rotate_quarter(pi, pq, d)
        ui += ri
        uq += rq
        ri, rq = rotate_quarter(pi, pq, -d)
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
                 gear=None, fine_gain=(31, 5), fine_from=None, track_gain=(31, 7), track_from=None,
                 origin=None, descriptors=None, scramble=None, est_min=EST_MIN_RESET):
        self.step = step
        self.freq = freq
        self.timing_gain = timing_gain
        self.carrier_gain = carrier_gain
        self.coefficients = coefficients
        self.timing_loop = timing_loop
        self.carrier_loop = carrier_loop
        self.freq_trim = freq_trim
        self.gear = gear or []         # (cycle, timing_gain, carrier_gain), None keeps one
        self.fine_gain = fine_gain     # FINE_GAIN written with FINE_FREQ
        self.fine_from = fine_from     # on-time symbol at which FINE_FREQ is set, None never
        self.track_gain = track_gain   # FINE_GAIN written later
        self.track_from = track_from   # on-time symbol at which that is written, None never
        self.origin = origin           # on-time symbol of the first header, None without a grid
        self.descriptors = descriptors or [(360, True)]
        self.scramble = scramble or scramble_starts(0)   # SCRAMBLE_A, SCRAMBLE_B
        self.est_min = est_min


class Trace:
    def __init__(self):
        self.interpolants = []         # (i, q, strobe cycle, position in stream samples)
        self.symbols = []              # on-time interpolants
        self.errors = []               # (strobe cycle of the newest tap, cycle used, et, ef)
        self.slopes = []               # (block, strobe cycle of its last symbol, cycle used, estimate, taken)
        self.step_now = []             # per symbol, step in use at its strobe
        self.freq_now = []             # per symbol, frequency word in use at its strobe
        self.fine_cycle = None         # first cycle with FINE_FREQ set
        self.track_cycle = None        # first cycle with the later FINE_GAIN


def run_front_end(pairs, config):
    """Runs the window, NCOs, Farrow, derotator and both loops cycle by cycle.

    Cycle t takes pair t. An interpolant strobed in cycle k is in the loop filter
    output register at the end of cycle k + LOOP_DELAY - 2 and is first used by the
    NCO update of cycle k + LOOP_DELAY - 1. The slope of a reference block whose last
    symbol is strobed in cycle k is used from cycle k + SLOPE_DELAY - 1.
    """
    coefficients = config.coefficients
    centre = len(coefficients) - 1
    timing = TimingNco(config.step)
    carrier = CarrierNco(config.freq)
    timing_filter = LoopFilter(*config.timing_gain, closed=config.timing_loop)
    carrier_filter = LoopFilter(*config.carrier_gain, closed=config.carrier_loop)
    carrier_gain = config.carrier_gain
    fine_gain = config.fine_gain
    fine = False
    gears = sorted(config.gear, key=lambda gear: gear[0])
    trace = Trace()
    pending = collections.deque()      # (cycle visible, strobe cycle, et, ef)
    slopes = collections.deque()       # (cycle visible, strobe cycle, block, estimate)
    window = []
    stream = trace.interpolants

    # Reference blocks by their last measured symbol
    block_ends = {}
    if config.origin is not None:
        for block in grid(config.origin, config.descriptors, len(pairs) + 1):
            block_ends[block.start + used_length(block) - 1] = block
    scramble = scramble_sequence(*config.scramble)

    for cycle, pair in enumerate(pairs):
        while gears and gears[0][0] <= cycle:
            _, timing_gain, new_carrier = gears.pop(0)
            if timing_gain:
                timing_filter.kp_shift, timing_filter.ki_shift = timing_gain
            carrier_gain = new_carrier or carrier_gain

        # FINE_FREQ clears the proportional output and keeps the integrator
        if trace.fine_cycle == cycle:
            fine = True
            carrier_filter.prop = 0
        if trace.track_cycle == cycle:
            fine_gain = config.track_gain
        carrier_filter.kp_shift, carrier_filter.ki_shift = fine_gain if fine else carrier_gain

        # Loop filter outputs that become visible this cycle
        prop = None
        while pending and pending[0][0] <= cycle:
            _, strobe, et, ef = pending.popleft()
            timing_filter.update(et)
            if not fine:
                carrier_filter.update(ef)
            prop = timing_filter.prop if timing_filter.closed else None
            trace.errors.append((strobe, cycle, et, ef))
        while slopes and slopes[0][0] <= cycle:
            _, strobe, block, estimate = slopes.popleft()
            taken = fine and estimate.slope_magnitude >= config.est_min
            if taken:
                carrier_filter.update(estimate.slope)
            trace.slopes.append((block, strobe, cycle, estimate, taken))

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
                symbol = len(trace.symbols)
                trace.symbols.append((yi, yq))
                trace.step_now.append(step)
                trace.freq_now.append(freq)
                if symbol == config.fine_from:
                    trace.fine_cycle = cycle + 1
                if symbol == config.track_from:
                    trace.track_cycle = cycle + 1
                block = block_ends.get(symbol)
                if block is not None:
                    rotations = block_rotations(block, scramble)
                    estimate = coherent_estimate(trace.symbols[block.start:], rotations)
                    slopes.append((cycle + SLOPE_DELAY - 1, cycle, block, estimate))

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

Block = collections.namedtuple("Block", "start length pilots frame")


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
    """Reference blocks that end before the symbol count, with the start of their frame."""
    blocks = []
    start = origin
    index = 0
    while start < symbols:
        slots, pilots = descriptors[min(index, len(descriptors) - 1)]
        for offset, length in frame_blocks(slots, pilots):
            if start + offset + length <= symbols:
                blocks.append(Block(start + offset, length, pilots, start))
        start += frame_length(slots, pilots)
        index += 1
    return blocks


def used_length(block):
    """A header is measured on its SOF only, because the PLS code is not known here."""
    return SOF_LENGTH if block.start == block.frame else block.length


# PHYSICAL-LAYER SCRAMBLER

SCRAMBLE_PERIOD = (1 << 18) - 1
SCRAMBLE_SHIFT = 131072                # steps between the two Gold sequence terms of R
X_START = 0x00001                      # bit k holds x(i + k)
Y_START = 0x3FFFF


def x_step(state):
    return state >> 1 | ((state ^ state >> 7) & 1) << 17


def y_step(state):
    return state >> 1 | ((state ^ state >> 5 ^ state >> 7 ^ state >> 10) & 1) << 17


def advance(state, step, count):
    for _ in range(count % SCRAMBLE_PERIOD):
        state = step(state)
    return state


Y_SHIFTED = advance(Y_START, y_step, SCRAMBLE_SHIFT)


def scramble_starts(code):
    """SCRAMBLE_A and SCRAMBLE_B for Gold code n."""
    first = advance(X_START, x_step, code)
    return first, advance(first, x_step, SCRAMBLE_SHIFT)


class Scrambler:
    def __init__(self, start_a, start_b):
        self.start_a = start_a
        self.start_b = start_b
        self.restart()

    def restart(self):
        self.xa, self.ya = self.start_a, Y_START
        self.xb, self.yb = self.start_b, Y_SHIFTED

    def next(self):
        rotation = ((self.xb ^ self.yb) & 1) << 1 | (self.xa ^ self.ya) & 1
        self.xa, self.ya = x_step(self.xa), y_step(self.ya)
        self.xb, self.yb = x_step(self.xb), y_step(self.yb)
        return rotation


@functools.lru_cache(maxsize=8)
def scramble_sequence(start_a, start_b, count=LONGEST_FRAME - HEADER):
    """R(i) from the first symbol after a header, as the restarted scrambler gives it."""
    scrambler = Scrambler(start_a, start_b)
    return tuple(scrambler.next() for _ in range(count))


# Known quarter turns of the SOF: pi/2-BPSK turns odd symbols by a quarter, a one bit by a half
SOF_ROTATIONS = tuple(((n & 1) + 2 * (SOF >> (SOF_LENGTH - 1 - n) & 1)) & 3 for n in range(SOF_LENGTH))


def block_rotations(block, scramble):
    if block.start == block.frame:
        return SOF_ROTATIONS
    index = block.start - block.frame - HEADER
    return scramble[index:index + block.length]


# REFERENCE PHASE

ATAN = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(14)]
PILOT_PHASE = 8192                     # pi/4, the phase of every descrambled reference symbol
SLOPE_SCALE = {18: 1820, 13: 2521}     # round(2^15 / h) for half length h

Estimate = collections.namedtuple("Estimate", "phase magnitude slope slope_magnitude")
Reference = collections.namedtuple("Reference", "block estimate phase held")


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


def coherent_estimate(symbols, rotations):
    """Phase (2^16 a turn), magnitude, slope error and slope magnitude of one reference."""
    half = len(rotations) // 2
    sums = [[0, 0], [0, 0]]
    for n, ((zi, zq), turns) in enumerate(zip(symbols, rotations)):
        di, dq = rotate_quarter(zi, zq, -turns)
        sums[n >= half][0] += di
        sums[n >= half][1] += dq
    (fi, fq), (si, sq) = sums
    shift = 3 if len(rotations) == SOF_LENGTH else 4

    # Phase and magnitude of the whole sum
    angle, length = cordic(fi + si, fq + sq)

    # Slope from the second half sum times the conjugate of the first
    pi = saturate(round_shift(si * fi + sq * fq, 12), 22)
    pq = saturate(round_shift(sq * fi - si * fq, 12), 22)
    turn, product = cordic(pi, pq)
    slope = saturate(round_shift(wrap(turn, 16) * SLOPE_SCALE[half], 12), 16)
    return Estimate((angle - PILOT_PHASE) & 0xFFFF, saturate(length >> shift, 16), slope,
                    saturate(product >> shift, 16))


def reference_phases(symbols, blocks, scramble, est_min=EST_MIN_RESET):
    """Estimate and phase of every block. An estimate holds a whole turn, so it needs no unwrap."""
    references = []
    previous = None
    for block in blocks:
        rotations = block_rotations(block, scramble)
        estimate = coherent_estimate(symbols[block.start:block.start + len(rotations)], rotations)
        held = estimate.magnitude < est_min
        phase = previous if held and previous is not None else estimate.phase
        references.append(Reference(block, estimate, phase, held))
        previous = phase
    return references


# PHASE INTERPOLATION AND OUTPUT DEROTATION

def half_symbol_slope(delta, span):
    magnitude = (abs(delta) * 65536 + span) // (2 * span)
    return magnitude if delta >= 0 else -magnitude


def first_period_passes(references):
    """The first period starts at a header that RUN or an origin write of 0 placed in a frame
    without pilots, so it lies in that frame and passes like the frame's other periods."""
    first = references[0].block if references else None
    return first is not None and first.start == 0 and first.frame == 0 and not first.pilots


def interpolate_phases(references, symbols):
    """Output phase (2^32 a turn) per symbol, None where no closing estimate exists."""
    phases = [None] * symbols
    first = references[0].block if references else None
    opening = 0 if first_period_passes(references) else references[0].phase << 16 if first else None
    for s in range(min(first.start + first.length if first else symbols, symbols)):
        phases[s] = opening
    for a, b in zip(references, references[1:]):
        end_a = a.block.start + a.block.length
        end_b = b.block.start + b.block.length
        if not a.block.pilots:
            for s in range(end_a, end_b):
                phases[s] = 0
            continue
        centre_a2 = 2 * a.block.start + used_length(a.block) - 1
        span = (2 * b.block.start + used_length(b.block) - 1 - centre_a2) // 2
        slope = half_symbol_slope(wrap(b.phase - a.phase, 16), span)
        for s in range(end_a, end_b):
            phases[s] = ((a.phase << 16) + slope * (2 * s - centre_a2)) & 0xFFFFFFFF
    return phases


def correct_output(symbols, phases):
    output = []
    for (zi, zq), phase in zip(symbols, phases):
        if phase is None:
            break
        sine, cosine = sine_cosine(phase)
        output.append(derotate(zi, zq, sine, cosine))
    return output


# PILOT-RING BANK ARBITRATION

ARBITRATIONS = ("write_first", "read_first")   # base design, revised design
RING_BANKS = 4

Arbitration = collections.namedtuple("Arbitration", "bank_en bank_we wr_grant rd_grant stall")


class PilotArbiter:
    """Bank arbitration between the word write and the read, one call per cycle.

    wr_req lasts one cycle and the word register holds for two; rd_req stays up until
    granted and is low in the cycle after a grant. With write_first a read that meets the
    write on its bank waits a cycle and counts a ring read stall. With read_first the
    write is held one cycle instead and no read waits.
    """

    def __init__(self, arbitration="write_first"):
        if arbitration not in ARBITRATIONS:
            raise ValueError(f"arbitration must be one of {ARBITRATIONS}, not {arbitration!r}")
        self.arbitration = arbitration
        self.held = False              # a write held from the previous cycle
        self.stalls = 0                # RING_STALLS since the start

    def step(self, wr_req, wr_bank, rd_req, rd_bank):
        meet = bool(wr_req and rd_req and wr_bank == rd_bank)
        if self.arbitration == "write_first":
            wr_grant = bool(wr_req)
            rd_grant = bool(rd_req) and not meet
            stall = meet
            self.stalls += int(meet)
        else:
            wr_grant = bool(wr_req) and not meet or self.held
            rd_grant = bool(rd_req)
            stall = False
            self.held = meet
        bank_we = tuple(wr_grant and wr_bank == bank for bank in range(RING_BANKS))
        bank_en = tuple(bank_we[bank] or rd_grant and rd_bank == bank for bank in range(RING_BANKS))
        return Arbitration(bank_en, bank_we, wr_grant, rd_grant, stall)


# REGISTER WORDS

def step_word(symbol_rate, sample_rate=270e6):
    return int(math.floor(sample_rate / (2 * symbol_rate) * ONE + 0.5))


def freq_word(offset, symbol_rate):
    return int(math.floor(offset / (2 * symbol_rate) * 2 ** 32 + 0.5)) & 0xFFFFFFFF


def freq_hz(word, symbol_rate):
    return wrap(word, 32) / 2 ** 32 * 2 * symbol_rate
