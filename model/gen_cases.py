#!/usr/bin/env python3

import argparse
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
                      carrier_gain=CARRIER_ACQUISITION, seed=11),
    "acq_72": dict(rate=72e6, pairs=42000, rolloff=0.20, frames=[qpsk(360)], lead=200,
                   timing=0.4, ppm=30.0, offset=300e3, preset=0.0, loops=True,
                   carrier_gain=CARRIER_ACQUISITION, seed=12,
                   fine=(1500, FINE_ACQUISITION), track=(4800, FINE_TRACKING)),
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
               gain_word(track_gain), track_from or 0]
    write_lines(os.path.join(folder, "params.hex"), [f"{p & 0xFFFFFFFF:08x}" for p in params])
    write_lines(os.path.join(folder, "symbols.hex"), [
        f"{kind << 24 | signed12(z.real) << 12 | signed12(z.imag):08x}"
        for kind, z in zip(kinds.tolist(), symbols.tolist())])
    write_lines(os.path.join(folder, "descriptors.hex"), [
        f"{descriptor_word(frame, tag):04x}" for tag, frame in enumerate(frames)])

    # Open loop: on-time interpolants from pairs that the reader surely takes
    if not case["loops"]:
        last = pairs - 1 - LAG
        expected = [(i, q) for (i, q, cycle, _), index in
                    zip(trace.interpolants, range(len(trace.interpolants)))
                    if index % 2 == 0 and cycle <= last]
        write_lines(os.path.join(folder, "expect_open.hex"), [
            f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}" for i, q in expected])
        print(f"{name}: {len(expected)} expected symbols from pairs 0 to {last}")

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
