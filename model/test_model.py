#!/usr/bin/env python3

import math
import os
import random
import re
import sys

import numpy as np

import gen_signal as gs
import tcr_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_farrow_returns_samples_at_zero_interval():
    rng = random.Random(1)
    for _ in range(2000):
        x = [rng.randint(-512, 511) for _ in range(4)]
        assert tm.farrow(*x, 0) == 2 * x[1], x


def test_farrow_follows_a_ramp():
    for slope in (-7, -1, 3, 11):
        for mu in range(0, 1024, 17):
            x = [slope * k for k in (-1, 0, 1, 2)]
            expected = 2 * slope * mu / 1024
            assert abs(tm.farrow(*x, mu) - expected) <= 1, (slope, mu)


def test_sine_include_matches_the_rule():
    with open(os.path.join(ROOT, "rtl", "tcr_sine_rom.svh")) as handle:
        entries = re.findall(r"7'd(\d+)\s*: quarter_value = 12'd(\d+);", handle.read())
    table = {int(index): int(value) for index, value in entries}
    assert len(table) == 128
    for a in range(128):
        assert table[a] == math.floor(2047 * math.sin(2 * math.pi * (a + 0.5) / 512) + 0.5), a


def test_sine_table_symmetry():
    quarter = 1 << 30
    for index in range(512):
        phase = index << 23
        sine, cosine = tm.sine_cosine(phase)
        next_sine, next_cosine = tm.sine_cosine((phase + quarter) & 0xFFFFFFFF)
        assert (next_sine, next_cosine) == (cosine, -sine), index
        assert tm.sine_cosine((-phase - (1 << 23)) & 0xFFFFFFFF) == (-sine, cosine), index
        angle = 2 * math.pi * (index + 0.5) / 512
        assert abs(sine - 2047 * math.sin(angle)) <= 0.5 and abs(cosine - 2047 * math.cos(angle)) <= 0.5


def test_timing_window_bounds():
    rng = random.Random(2)
    for _ in range(200):
        nco = tm.TimingNco(rng.randint(tm.STEP_MIN, tm.STEP_MAX))
        integ = rng.randint(-tm.ONE, tm.ONE)
        for _ in range(300):
            prop = rng.choice([None, rng.randint(-3 * tm.ONE, 3 * tm.ONE)])
            for base, mu in nco.take_pair(integ, prop):
                assert -1 <= base <= 1 and 0 <= mu < 1024
                assert base + mu / 1024 >= -0.5


def test_timing_correction_is_clamped():
    nco = tm.TimingNco(tm.step_word(72e6))
    nco.take_pair(0, -5 * tm.ONE)
    assert nco.correction == -5 * tm.ONE + tm.CORRECTION_LIMIT
    positions = []
    for _ in range(20):
        positions += [base + mu / 1024 for base, mu in nco.take_pair(0)]
    assert min(positions) >= -0.5 and nco.correction == 0


def test_loop_filter_integral_has_no_floor_bias():
    loop = tm.LoopFilter(16, 20)
    for _ in range(16):
        loop.update(1)
    assert loop.integ == 1
    for _ in range(16):
        loop.update(-1)
    assert loop.integ == 0 and loop.integ_wide == 0


def test_cordic_angle():
    for degrees in range(0, 360, 7):
        angle = math.radians(degrees + 0.3)
        result, magnitude = tm.cordic(int(300000 * math.cos(angle)), int(300000 * math.sin(angle)))
        expected = (degrees + 0.3) / 360 * 65536
        assert abs((result - expected + 32768) % 65536 - 32768) <= 5, degrees
        assert abs(magnitude / 300000 - 1.6468) < 0.001


def test_scrambler_matches_the_definition():
    assert tm.scramble_starts(0) == (0x00001, 0x01008) and tm.Y_SHIFTED == 0x2FAA8
    first = [0, 1, 1, 1, 1, 3, 1, 3, 1, 3, 1, 3, 1, 3, 3, 3, 1, 3, 1, 2, 2, 2, 2, 0]
    assert list(tm.scramble_sequence(*tm.scramble_starts(0))[:24]) == first
    count = tm.LONGEST_FRAME - tm.HEADER
    for code in (0, 7, 131071, 262142):
        registers = tm.scramble_sequence(*tm.scramble_starts(code), count)
        assert list(registers) == gs.scrambling_rotations(code, count).tolist(), code


def test_sof_rotations_remove_the_header_modulation():
    header = gs.header_symbols(np.random.default_rng(5))[:tm.SOF_LENGTH]
    removed = header * (-1j) ** np.array(tm.SOF_ROTATIONS)
    assert np.allclose(removed, (1 + 1j) / math.sqrt(2))


def turned_reference(block, scramble, degrees, slope):
    """Interpolant words of a reference block turned by degrees plus slope turns per symbol."""
    if block.start == block.frame:
        sent = gs.header_symbols(np.random.default_rng(6))[:tm.SOF_LENGTH]
    else:
        sent = gs.pilot_symbols() * 1j ** np.array(tm.block_rotations(block, scramble))
    n = np.arange(len(sent)) - (len(sent) - 1) / 2
    turned = 512 * sent * np.exp(1j * (math.radians(degrees) + 2 * math.pi * slope * n))
    return [(int(round(z.real)), int(round(z.imag))) for z in turned]


def test_coherent_estimate_of_turned_references():
    scramble = tm.scramble_sequence(*tm.scramble_starts(0))
    pilot = tm.Block(3000, tm.PILOT_BLOCK, True, 1470)
    header = tm.Block(1470, tm.HEADER, True, 1470)
    for block, magnitude in ((pilot, 1897), (header, 2741)):
        for degrees in (-170, -100, -40, 0, 25, 44, 91, 179):
            for slope in (0.0, 1 / 3070, -1 / 200):
                rotations = tm.block_rotations(block, scramble)
                estimate = tm.coherent_estimate(turned_reference(block, scramble, degrees, slope), rotations)
                assert abs(tm.wrap(estimate.phase - round(degrees / 360 * 65536), 16)) <= 12, (block, degrees)
                assert abs(estimate.slope - slope * 2 ** 19) <= 6, (block, slope, estimate.slope)
                if slope == 0:
                    assert abs(estimate.magnitude - magnitude) <= 30, estimate
                    assert 2100 < estimate.slope_magnitude < 2300, estimate


def test_slope_range_is_half_a_turn_over_the_half_length():
    scramble = tm.scramble_sequence(*tm.scramble_starts(0))
    pilot = tm.Block(1620, tm.PILOT_BLOCK, True, 0)
    for slope in (1 / 40, -1 / 40, 1 / 37):
        estimate = tm.coherent_estimate(turned_reference(pilot, scramble, 30, slope), tm.block_rotations(pilot, scramble))
        assert abs(estimate.slope - slope * 2 ** 19) < 0.01 * 2 ** 19 / 36, slope
    aliased = tm.coherent_estimate(turned_reference(pilot, scramble, 30, 1 / 34), tm.block_rotations(pilot, scramble))
    assert aliased.slope < 0


def test_interpolation_meets_both_references():
    blocks = tm.grid(10, [(32, True)], 4500)
    assert [block.start for block in blocks] == [10, 1540, 3016]
    references = [tm.Reference(block, None, phase, False) for block, phase in zip(blocks, (1000, 40000, 2000))]
    phases = tm.interpolate_phases(references, 4500)

    # A header is measured on its SOF, so its centre lies 12.5 symbols after its start
    for reference, centre in zip(references[1:], (1557.5, 3028.5)):
        before, after = phases[int(centre - 0.5)] >> 16, phases[int(centre + 0.5)] >> 16
        assert abs(tm.wrap(before + tm.wrap(after - before, 16) // 2 - reference.phase, 16)) <= 2, (reference, before, after)


def test_first_period_follows_its_header_frame():
    # RUN or an origin write of 0 puts a header at the first symbol: a frame without pilots
    # passes from its first symbol, one with pilots waits for the header's estimate.
    for pilots, expected in ((False, 0), (True, 3000 << 16)):
        blocks = tm.grid(0, [(2, pilots), (2, True)], 600)
        references = [tm.Reference(block, None, 3000 + 100 * n, False) for n, block in enumerate(blocks)]
        phases = tm.interpolate_phases(references, 600)
        assert tm.first_period_passes(references) == (not pilots)
        assert set(phases[:90]) == {expected}, (pilots, phases[0])

    # Symbols that an origin write of N places before the header lie outside any frame and wait.
    blocks = tm.grid(40, [(2, False)], 600)
    references = [tm.Reference(block, None, 3000, False) for block in blocks]
    assert not tm.first_period_passes(references)
    assert set(tm.interpolate_phases(references, 600)[:130]) == {3000 << 16}


def test_frame_lengths():
    assert tm.frame_length(360, True) == 33282
    assert tm.frame_length(240, True) == 22194
    assert tm.frame_length(90, True) == 8370
    assert tm.frame_length(60, False) == 5490
    assert [offset for offset, _ in tm.frame_blocks(60, True)] == [0, 1530, 3006, 4482]


def run_open(timing_offset=0.0, freq_offset=0.0, pairs=3000, taps=7, loops=False):
    rng = np.random.default_rng(4)
    symbols, _, _ = gs.build_stream([], 2000, 0, rng)
    adc = gs.modulate(symbols, pairs, 72e6, 0.2, timing_offset=timing_offset,
                      freq_offset=freq_offset, rng=rng)
    config = tm.Config(tm.step_word(72e6), 0, (1, 10), (12, 9), tm.prototype(0.2, taps),
                       timing_loop=loops, carrier_loop=loops)
    return tm.run_front_end(adc.tolist(), config)


def test_detector_signs():
    for taps in (5, 7, 9, 11):
        early = np.mean([e[2] for e in run_open(timing_offset=0.1, taps=taps).errors])
        late = np.mean([e[2] for e in run_open(timing_offset=-0.1, taps=taps).errors])
        assert early > 20 and late < -20, (taps, early, late)
    above = np.mean([e[3] for e in run_open(freq_offset=3e6).errors])
    below = np.mean([e[3] for e in run_open(freq_offset=-3e6).errors])
    assert above > 100 and below < -100, (above, below)


def test_loop_delay():
    trace = run_open(pairs=1500, loops=True)
    assert trace.errors and all(used - strobe == tm.LOOP_DELAY - 1 for strobe, used, _, _ in trace.errors)


def test_fine_frequency_switch():
    rng = np.random.default_rng(7)
    symbols, _, _ = gs.build_stream([dict(slots=60, pilots=True, order=4)], 100, 0, rng)
    adc = gs.modulate(symbols, 6000, 72e6, 0.2, freq_offset=60e3, rng=rng)
    config = tm.Config(tm.step_word(72e6), tm.freq_word(50e3, 72e6), (1, 10), (16, 23), tm.prototype(0.2, 7),
                       fine_from=1000, fine_gain=(31, 4), origin=100, descriptors=[(60, True)])
    trace = tm.run_front_end(adc.tolist(), config)
    assert trace.slopes and all(used - strobe == tm.SLOPE_DELAY - 1 for _, strobe, used, _, _ in trace.slopes)

    # Band-edge updates move the frequency before the switch, slope updates after it
    switch = trace.fine_cycle
    first = next(s for s in trace.slopes if s[4])
    cycles = [cycle for _, _, cycle, _ in trace.interpolants[0::2]]
    before = trace.freq_now[max(n for n, c in enumerate(cycles) if c < switch)]
    held = trace.freq_now[max(n for n, c in enumerate(cycles) if c < first[2])]
    after = trace.freq_now[min(n for n, c in enumerate(cycles) if c > first[2])]
    assert first[2] > switch and not any(s[4] for s in trace.slopes if s[2] < switch)
    assert abs(tm.wrap(held - before, 32)) < 1 << 12, (before, held)
    assert tm.wrap(after - held, 32) == first[3].slope << 12, (held, after, first[3].slope)
    assert abs(tm.freq_hz(after, 72e6) - 60e3) < abs(tm.freq_hz(before, 72e6) - 60e3) / 2


def read_hex(case, name):
    with open(os.path.join(ROOT, "tests", "cases", case, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_open_loop_vector_against_float_interpolation():
    params = read_hex("open_loop", "params.hex")
    lines = read_hex("open_loop", "adc.hex")
    expected = read_hex("open_loop", "expect_open.hex")
    assert params[0] == len(lines) and len(expected) > 1000
    samples = []
    for word in lines:
        fields = [tm.wrap(word >> shift, 10) for shift in (30, 20, 10, 0)]
        samples += [complex(fields[0], fields[1]), complex(fields[2], fields[3])]
    step = params[1] / tm.ONE
    for n, word in enumerate(expected):
        position = 2 + 2 * n * step
        base = math.floor(position)
        mu = math.floor((position - base) * 1024) / 1024
        xm1, x0, x1, x2 = samples[base - 1:base + 3]
        curve = (x2 - x1 - x0 + xm1) / 2
        slope = (-x2 + 3 * x1 - x0 - xm1) / 2
        value = 2 * ((curve * mu + slope) * mu + x0)
        index = ((2 * n * params[2]) & 0xFFFFFFFF) >> 23
        value *= 2047 / 2048 * np.exp(-2j * math.pi * (index + 0.5) / 512)
        got = complex(tm.wrap(word >> 12, 12), tm.wrap(word, 12))
        assert abs(got.real - value.real) <= 2 and abs(got.imag - value.imag) <= 2, (n, got, value)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
