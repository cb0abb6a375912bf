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


def test_reference_phase_of_rotated_pilots():
    rng = np.random.default_rng(3)
    for degrees in (-40, -10, 0, 25, 44):
        turn = np.exp(1j * math.radians(degrees))
        block = gs.pilot_symbols() * 1j ** gs.scrambling_rotations(int(rng.integers(0, 1000)), 36) * turn * 512
        raw, magnitude = tm.reference_estimate([(int(z.real), int(z.imag)) for z in block])
        assert abs(tm.wrap(raw, 14) / 65536 * 360 - degrees) < 0.5, degrees
        assert 1800 < magnitude < 2200


def test_scrambling_sequence_of_code_0():
    first = [0, 1, 1, 1, 1, 3, 1, 3, 1, 3, 1, 3, 1, 3, 3, 3, 1, 3, 1, 2, 2, 2, 2, 0]
    assert gs.scrambling_rotations(0, 24).tolist() == first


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
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
