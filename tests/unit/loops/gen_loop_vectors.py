#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tcr_model as tm  # noqa: E402

CYCLES = 3000


def arguments():
    parser = argparse.ArgumentParser(description="Interpolant stream and model outputs for the loop chain testbench")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rolloff", type=int, default=2, help="prototype roll-off index")
    parser.add_argument("--timing-gain", type=int, nargs=2, default=(1, 11), metavar=("KP", "KI"))
    parser.add_argument("--carrier-gain", type=int, nargs=2, default=(12, 9), metavar=("KP", "KI"))
    parser.add_argument("--out", required=True, help="folder for stimulus.hex, expected.hex and params.txt")
    return parser.parse_args()


def draw_sample(rng):
    # Mostly at the test signals' level, with some full-scale values
    if rng.random() < 0.2:
        return rng.randint(-2048, 2047)
    return rng.randint(-700, 700)


def main():
    args = arguments()
    rng = random.Random(args.seed)
    coefficients = tm.prototype(tm.ROLLOFFS[args.rolloff], args.taps)
    centre = (args.taps - 1) // 2
    trim = rng.randint(-3000, 3000)
    timing_filter = tm.LoopFilter(*args.timing_gain)
    carrier_filter = tm.LoopFilter(*args.carrier_gain)

    stream = []
    stimulus = []
    expected = []
    for _ in range(CYCLES):
        arrivals = rng.choice((0, 1, 1, 1, 2, 2))
        valid = ontime = 0
        lanes = [0, 0, 0, 0]
        for lane in range(arrivals):
            sample = (draw_sample(rng), draw_sample(rng))
            stream.append(sample)
            index = len(stream) - 1
            valid |= 1 << lane
            ontime |= (index % 2 == 0) << lane
            lanes[2 * lane] = sample[0] & 0xFFF
            lanes[2 * lane + 1] = sample[1] & 0xFFF

            middle = index - centre
            if middle % 2 == 0 and middle >= centre:
                window = [stream[index - k] for k in range(args.taps)]
                upper, lower = tm.band_edge(window, coefficients)
                et, ef = tm.detector(upper, lower, trim)
                timing_filter.update(et)
                carrier_filter.update(ef)
                words = (et, ef, timing_filter.prop, timing_filter.integ,
                         carrier_filter.prop, carrier_filter.integ)
                widths = (16, 16, 32, 32, 32, 32)
                expected.append("".join(f"{w & ((1 << n) - 1):0{n // 4}x}" for w, n in zip(words, widths)))
        word = valid << 50 | ontime << 48 | lanes[0] << 36 | lanes[1] << 24 | lanes[2] << 12 | lanes[3]
        stimulus.append(f"{word:013x}")

    coefficient_word = 0
    for k, value in enumerate(coefficients):
        coefficient_word |= (value & 0xFFF) << (12 * k)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(args.out, "params.txt"), "w") as handle:
        handle.write(f"{coefficient_word:x} {trim & 0xFFFF:x} {len(expected)} "
                     f"{args.timing_gain[0]} {args.timing_gain[1]} "
                     f"{args.carrier_gain[0]} {args.carrier_gain[1]}\n")


if __name__ == "__main__":
    main()
