#!/usr/bin/env python3

import argparse
import math
import os

import numpy as np

import gen_signal as gs
import run_loops
import tcr_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAG = 8
BE_TAPS = 5
TIMING_GAIN = (1, 11)
CARRIER_ACQUISITION = (12, 9)
CARRIER_TRACKING = (16, 23)
FINE_ACQUISITION = (31, 4)
FINE_TRACKING = (31, 6)
CONTROL_RUN = 0x0001
CONTROL_LOOPS = 0x001D                 # RUN, TIMING_LOOP, CARRIER_LOOP, PHASE_EN
CONTROL_FINE = 0x0040
ROLLOFF_INDEX = {0.35: 0, 0.25: 1, 0.20: 2}


def qpsk(slots, pilots=True, **extra):
    return dict(slots=slots, pilots=pilots, order=4, **extra)


def psk8(slots, pilots=True, **extra):
    return dict(slots=slots, pilots=pilots, order=8, **extra)


CASES = {
    "open_loop": dict(rate=72e6, pairs=3000, rolloff=0.20, frames=[qpsk(360)], lead=100,
                      timing=0.2, ppm=0.0, offset=300e3, preset=290e3, loops=False,
                      carrier_gain=CARRIER_ACQUISITION, seed=11,
                      noise=dict(pairs=2000, step=1.3, timing_gain=(0, 11), seed=18)),
    "acq_72": dict(rate=72e6, pairs=42000, rolloff=0.20, frames=[qpsk(360)], lead=200,
                   timing=0.4, ppm=30.0, offset=300e3, preset=0.0, loops=True,
                   carrier_gain=CARRIER_ACQUISITION, seed=12,
                   fine=(1500, FINE_ACQUISITION), track=(4800, FINE_TRACKING), pause=17000),
    "slow_10": dict(rate=10e6, pairs=60000, rolloff=0.20, frames=[psk8(60)], lead=300,
                    timing=0.15, ppm=-20.0, offset=50e3, preset=50e3 - 650.0, loops=True,
                    carrier_gain=CARRIER_TRACKING, seed=13, fine=(250, FINE_TRACKING)),
    "frames_mix": dict(rate=72e6, pairs=40000, rolloff=0.35, frames=[qpsk(90), psk8(240)],
                       lead=400, timing=0.1, ppm=10.0, offset=-1.2e6, preset=-1.2e6 + 2e3,
                       loops=True, carrier_gain=CARRIER_TRACKING, seed=14, code=7,
                       fine=(300, FINE_TRACKING)),
    "pilots_off": dict(rate=72e6, pairs=22200, rolloff=0.25,
                       frames=[psk8(60, False), psk8(60, True, blank=(2,)), psk8(60, False)],
                       lead=400, timing=-0.1, ppm=0.0, offset=500e3, preset=500e3 - 300.0, loops=True,
                       carrier_gain=CARRIER_TRACKING, seed=15),
}


# EXPECTED RESULTS OF THE CLOSED-LOOP CASES
# The block goes on after the last pair: the detector outputs and slopes still in flight reach
# the loop filters and the reference estimates reach the lock detector. The model's trace stops
# with the pairs, so these steps are played again here from the trace and extended to the end.

DETECTOR_VALID = tm.LOOP_DELAY - 3     # strobe of the newest tap to the detector output register
ESTIMATE_VALID = 41                    # strobe of a reference's last known symbol to its estimate


def detector_outputs(trace, coefficients, freq_trim=0):
    """(strobe cycle, et, ef) of every filter evaluation, also those that the trace did not use."""
    centre = len(coefficients) - 1
    stream = trace.interpolants
    outputs = []
    for index in range(len(stream)):
        middle = index - centre
        if middle % 2 or middle < centre:
            continue
        taps = [(stream[index - k][0], stream[index - k][1]) for k in range(2 * centre + 1)]
        upper, lower = tm.band_edge(taps, coefficients)
        et, ef = tm.detector(upper, lower, freq_trim)
        outputs.append((stream[index][2], et, ef))
    used = [(strobe, et, ef) for strobe, _, et, ef in trace.errors]
    assert outputs[:len(used)] == used, "detector outputs differ from the model's trace"
    return outputs


def references_done(trace, config):
    """Reference blocks whose last known symbol was strobed, with that strobe cycle."""
    strobes = [entry[2] for entry in trace.interpolants[0::2]]
    count = len(trace.symbols)
    done = []
    for block in tm.grid(config.origin, config.descriptors, count + tm.LONGEST_FRAME):
        last = block.start + tm.used_length(block) - 1
        if last < count:
            done.append((block, strobes[last]))
    return done


def loop_end_state(trace, config, outputs, references, scramble):
    """STEP_NOW and FREQ_NOW once every error in flight has reached the loop filters.

    The loop filters are played again from the errors and slopes in cycle order, checked against
    the step and frequency that the trace gives at every on-time strobe, and then run on to the end.
    """
    timing_filter = tm.LoopFilter(*config.timing_gain, closed=config.timing_loop)
    carrier_filter = tm.LoopFilter(*config.carrier_gain, closed=config.carrier_loop)
    timing = tm.TimingNco(config.step)
    carrier = tm.CarrierNco(config.freq)
    errors = {strobe + tm.LOOP_DELAY - 1: (et, ef) for strobe, et, ef in outputs}
    slopes = {}
    for block, strobe in references:
        rotations = tm.block_rotations(block, scramble)
        estimate = tm.coherent_estimate(trace.symbols[block.start:], rotations)
        slopes[strobe + tm.SLOPE_DELAY - 1] = estimate
    strobes = {}
    for n, entry in enumerate(trace.interpolants[0::2]):
        strobes[entry[2]] = n
    fine = False
    fine_gain = config.fine_gain
    last = max(list(errors) + list(slopes) + [0])
    for cycle in range(last + 1):
        if cycle == trace.fine_cycle:
            fine = True
            carrier_filter.prop = 0
        if cycle == trace.track_cycle:
            fine_gain = config.track_gain
        carrier_filter.kp_shift, carrier_filter.ki_shift = fine_gain if fine else config.carrier_gain
        if cycle in errors:
            et, ef = errors[cycle]
            timing_filter.update(et)
            if not fine:
                carrier_filter.update(ef)
        estimate = slopes.get(cycle)
        if estimate is not None and fine and estimate.slope_magnitude >= config.est_min:
            carrier_filter.update(estimate.slope)
        symbol = strobes.get(cycle)
        if symbol is not None:
            step = timing.step_in_use(timing_filter.integ)
            freq = carrier.freq_in_use(carrier_filter.integ, carrier_filter.prop)
            assert (step, freq) == (trace.step_now[symbol], trace.freq_now[symbol]), \
                f"loop replay differs from the model at symbol {symbol}"
    step = timing.step_in_use(timing_filter.integ)
    freq = carrier.freq_in_use(carrier_filter.integ, carrier_filter.prop)
    return step, freq


def truncated_mean(values):
    if not values:
        return 0
    mean = abs(sum(values)) // len(values)
    return -mean if sum(values) < 0 else mean


def lock_records(outputs, references, phases):
    """LOCK_RAM records: phase, magnitude and the mean errors since the previous estimate.

    A detector output that arrives in the cycle of an estimate opens the next period.
    """
    records = []
    opened = 0
    for (block, strobe), reference in zip(references, phases):
        arrival = strobe + ESTIMATE_VALID
        period = [(et, ef) for cycle, et, ef in
                  ((s + DETECTOR_VALID, et, ef) for s, et, ef in outputs) if opened <= cycle < arrival]
        records.append((reference.phase, reference.estimate.magnitude,
                        truncated_mean([et for et, _ in period]) & 0xFFFF,
                        truncated_mean([ef for _, ef in period]) & 0xFFFF))
        opened = arrival
    return records


def pause_point(trace, references, target):
    """Sample line at which the stream can pause in mid-period, and the on-time symbols strobed before it.

    The count is even, so that no symbol waits in the pilot ring's word register for its partner, and
    the last symbol lies at least 100 symbols from every reference block.
    """
    strobes = [entry[2] for entry in trace.interpolants[0::2]]
    blocks = [(block.start, block.start + block.length) for block, _ in references]
    for last in range(target, len(strobes) - 1):
        count = last + 1
        if count % 2 or strobes[last + 1] == strobes[last]:
            continue
        if all(last < start - 100 or last >= end + 100 for start, end in blocks):
            return strobes[last] + 1, count
    raise ValueError("no pause point")


def cut_output(trace, references, count):
    """The open period that an origin write cuts after `count` symbols, held at the last estimate."""
    closed = [r for r in references if r.block.start + r.block.length <= count]
    start = closed[-1].block.start + closed[-1].block.length
    phase = closed[-1].phase << 16
    return [(0, i, q) for i, q in tm.correct_output(trace.symbols[start:count], [phase] * (count - start))]


def reference_flags(config, count):
    """sym_pilot of every on-time symbol from the frame grid."""
    flags = [0] * count
    start = config.origin
    index = 0
    while start < count:
        slots, pilots = config.descriptors[min(index, len(config.descriptors) - 1)]
        for offset, length in tm.frame_blocks(slots, pilots):
            for s in range(start + offset, min(count, start + offset + length)):
                flags[s] = 1
        start += tm.frame_length(slots, pilots)
        index += 1
    return flags


def expected_output(trace, config, references):
    """Output symbols in order, as far as a closing estimate or a passing period releases them.

    The model derotates a period that passes by phase 0, and the block leaves it unchanged. The
    open period at the end leaves only when it passes.
    """
    symbols = trace.symbols
    count = len(symbols)
    references = [r for r in references if r.block.start + r.block.length <= count]
    phases = tm.interpolate_phases(references, count)
    passing = [False] * count
    for a, b in zip(references, references[1:]):
        if not a.block.pilots:
            for s in range(a.block.start + a.block.length, b.block.start + b.block.length):
                passing[s] = True
    if references and not references[-1].block.pilots:
        last = references[-1].block
        for s in range(last.start + last.length, count):
            passing[s] = True
            phases[s] = 0
    flags = reference_flags(config, count)
    output = []
    for s, (z, phase) in enumerate(zip(symbols, phases)):
        if phase is None:
            break
        i, q = z if passing[s] else tm.correct_output([z], [phase])[0]
        output.append((flags[s], i, q))
    return output


def noise_pass(noise, freq, coefficients):
    """Full-scale noise with the timing loop closed at KP_SHIFT 0 and a step near the clamp's lower end.

    The proportional corrections reach the half-sample clamp, so lane 0 falls below zero and lane 1
    then lands at base index 0, which no step above 1.5 samples gives. Every sample is -512 or 511,
    so the interpolants overshoot and the derotator saturates.
    """
    rng = np.random.default_rng(noise["seed"])
    pairs = (rng.integers(0, 2, size=(noise["pairs"], 4)) * 1023 - 512).tolist()
    step = int(noise["step"] * tm.ONE)
    config = tm.Config(step, freq, noise["timing_gain"], CARRIER_ACQUISITION, coefficients,
                       timing_loop=True, carrier_loop=False)
    trace = tm.run_front_end(pairs, config)
    last = noise["pairs"] - 1 - LAG
    expected = [(i, q) for index, (i, q, cycle, _) in enumerate(trace.interpolants)
                if index % 2 == 0 and cycle <= last]
    lanes = {}
    for _, _, cycle, position in trace.interpolants:
        lanes.setdefault(cycle, []).append(math.floor(position - 2 * cycle + 2))
    second_at_zero = sum(1 for bases in lanes.values() if bases[1:] == [0])
    saturated = sum(1 for i, q, _, _ in trace.interpolants for part in (i, q) if part in (-2048, 2047))
    return pairs, step, expected, second_at_zero, saturated


def gain_word(gain):
    kp, ki = gain
    return ki << 8 | kp


def descriptor_word(frame, tag):
    return (tag & 0xF) << 12 | (0x200 if frame["pilots"] else 0) | frame["slots"]


def signed12(value):
    return int(np.clip(np.floor(1024 * value + 0.5), -2048, 2047)) & 0xFFF


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(name, case, folder):
    rng = np.random.default_rng(case["seed"])
    rate = case["rate"]
    pairs = case["pairs"]
    order = case["frames"][0]["order"]
    code = case.get("code", 0)
    need = gs.symbols_needed(pairs, rate, case["timing"])
    frames = case["frames"]
    length = case["lead"] + sum(gs.frame_length(f["slots"], f["pilots"]) for f in frames)
    symbols, kinds, orders = gs.build_stream(frames, case["lead"], max(0, need - length), rng,
                                             lead_order=order, code=code)
    symbols, kinds, orders = symbols[:need], kinds[:need], orders[:need]
    adc = gs.modulate(symbols, pairs, rate, case["rolloff"], timing_offset=case["timing"],
                      rate_ppm=case["ppm"], freq_offset=case["offset"],
                      phase=float(rng.uniform(0, 2 * np.pi)), rng=rng)
    header = int(np.nonzero(kinds == gs.KIND_HEADER)[0][0])

    # Model run with the loops and the software steps that the case sets
    coefficients = tm.prototype(case["rolloff"], BE_TAPS)
    descriptors = [(f["slots"], f["pilots"]) for f in frames]
    scramble = tm.scramble_starts(code)
    fine_from, fine_gain = case.get("fine", (None, (0, 0)))
    track_from, track_gain = case.get("track", (None, (0, 0)))
    config = tm.Config(tm.step_word(rate), tm.freq_word(case["preset"], rate), TIMING_GAIN,
                       case["carrier_gain"], coefficients, timing_loop=case["loops"],
                       carrier_loop=case["loops"], fine_gain=fine_gain, fine_from=fine_from,
                       track_gain=track_gain, track_from=track_from, origin=header,
                       descriptors=descriptors, scramble=scramble)
    trace = tm.run_front_end(adc.tolist(), config)
    control = CONTROL_LOOPS if case["loops"] else CONTROL_RUN
    if fine_from is not None:
        control |= CONTROL_FINE

    # Expected results of the closed loops, and the pause point of the grid origin run
    pause_line, pause_symbols = 0, 0
    if case["loops"]:
        outputs = detector_outputs(trace, coefficients)
        done = references_done(trace, config)
        sequence = tm.scramble_sequence(*scramble)
        references = tm.reference_phases(trace.symbols, [block for block, _ in done], sequence, config.est_min)
        step_end, freq_end = loop_end_state(trace, config, outputs, done, sequence)
        records = lock_records(outputs, done, references)
        output = expected_output(trace, config, references)
        if "pause" in case:
            pause_line, pause_symbols = pause_point(trace, done, case["pause"])
            cut = cut_output(trace, references, pause_symbols)

    noise_step, noise_gain = 0, 0
    if "noise" in case:
        noise_pairs, noise_step, noise_expected, second_at_zero, saturated = noise_pass(
            case["noise"], tm.freq_word(case["preset"], rate), coefficients)
        noise_gain = gain_word(case["noise"]["timing_gain"])

    # Vectors
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "adc.hex"), [
        f"{(i0 & 0x3FF) << 30 | (q0 & 0x3FF) << 20 | (i1 & 0x3FF) << 10 | (q1 & 0x3FF):010x}"
        for i0, q0, i1, q1 in adc.tolist()])
    params = [pairs, tm.step_word(rate), tm.freq_word(case["preset"], rate),
              gain_word(TIMING_GAIN), gain_word(case["carrier_gain"]), len(coefficients)]
    params += [c & 0xFFF for c in coefficients] + [0] * (6 - len(coefficients))
    params += [ROLLOFF_INDEX[case["rolloff"]], frames[0]["slots"], int(frames[0]["pilots"]),
               3 if order == 8 else 2, len(symbols), header, LAG, control]
    params += [gain_word(fine_gain), fine_from or 0, scramble[0], scramble[1],
               gain_word(track_gain), track_from or 0, trace.fine_cycle or 0, trace.track_cycle or 0,
               pause_line, pause_symbols, noise_step, noise_gain]
    write_lines(os.path.join(folder, "params.hex"), [f"{p & 0xFFFFFFFF:08x}" for p in params])
    write_lines(os.path.join(folder, "symbols.hex"), [
        f"{kind << 24 | signed12(z.real) << 12 | signed12(z.imag):08x}"
        for kind, z in zip(kinds.tolist(), symbols.tolist())])
    write_lines(os.path.join(folder, "descriptors.hex"), [
        f"{descriptor_word(frame, tag):04x}" for tag, frame in enumerate(frames)])

    if case["loops"]:
        write_lines(os.path.join(folder, "expect_out.hex"), [
            f"{flag:x}{i & 0xFFF:03x}{q & 0xFFF:03x}" for flag, i, q in output])
        write_lines(os.path.join(folder, "expect_end.hex"), [f"{step_end:08x}", f"{freq_end:08x}"])
        write_lines(os.path.join(folder, "expect_records.hex"), [
            f"{ef:04x}{et:04x}{magnitude:04x}{phase:04x}" for phase, magnitude, et, ef in records])
        print(f"{name}: {len(output)} output symbols expected, {len(records)} loop-state records, "
              f"STEP_NOW {step_end:08x} and FREQ_NOW {freq_end:08x} at the end")
        if pause_line:
            write_lines(os.path.join(folder, "expect_cut.hex"), [
                f"{flag:x}{i & 0xFFF:03x}{q & 0xFFF:03x}" for flag, i, q in cut])
            print(f"{name}: the stream pauses before sample line {pause_line}, after {pause_symbols} on-time symbols, "
                  f"the last {len(cut)} in the open period")

    # Open loop: on-time interpolants from pairs that the reader surely takes
    if not case["loops"]:
        last = pairs - 1 - LAG
        expected = [(i, q) for (i, q, cycle, _), index in
                    zip(trace.interpolants, range(len(trace.interpolants)))
                    if index % 2 == 0 and cycle <= last]
        write_lines(os.path.join(folder, "expect_open.hex"), [
            f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}" for i, q in expected])
        print(f"{name}: {len(expected)} expected symbols from pairs 0 to {last}")
    if "noise" in case:
        write_lines(os.path.join(folder, "noise.hex"), [
            f"{(i0 & 0x3FF) << 30 | (q0 & 0x3FF) << 20 | (i1 & 0x3FF) << 10 | (q1 & 0x3FF):010x}"
            for i0, q0, i1, q1 in noise_pairs])
        write_lines(os.path.join(folder, "expect_noise.hex"), [
            f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}" for i, q in noise_expected])
        print(f"{name}: noise pass of {len(noise_pairs)} pairs, {len(noise_expected)} expected symbols, "
              f"lane 1 at base index 0 in {second_at_zero} cycles, {saturated} saturated interpolant parts")

    # Figures
    print(f"{name}: {pairs} pairs, {len(symbols)} symbols, first header {header}, "
          f"ADC peak {int(np.abs(adc).max())}, CONTROL {control:04x}")
    settle = max(header, (track_from or fine_from or 0) + 1500)
    if case["loops"]:
        run_loops.report(trace, symbols, kinds, orders, rate, case["ppm"], case["timing"],
                         case["offset"], descriptors, settle, tm.scramble_sequence(*scramble))
        print(f"{name}: at the last symbol STEP_NOW {trace.step_now[-1]:08x}, "
              f"FREQ_NOW {trace.freq_now[-1]:08x}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    for name in args.cases:
        build(name, CASES[name], os.path.join(args.out, name))


if __name__ == "__main__":
    main()
