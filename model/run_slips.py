#!/usr/bin/env python3

import argparse
import math

import numpy as np

import gen_signal as gs
import tcr_model as tm

UNIT = 512                             # a unit symbol in interpolant LSBs


# FOURTH-POWER ESTIMATE
# The estimate that the coherent one replaced: phase modulo a quarter turn from the
# fourth power of every header and pilot symbol.

def fourth_power(zi, zq):
    si = tm.saturate(tm.round_shift(zi * zi - zq * zq, 8), 17)
    sq = tm.saturate(tm.round_shift(2 * zi * zq, 8), 17)
    fi = tm.saturate(tm.round_shift(si * si - sq * sq, 10), 16)
    fq = tm.saturate(tm.round_shift(2 * si * sq, 10), 16)
    return fi, fq


def fourth_power_phase(symbols):
    ai = aq = 0
    for zi, zq in symbols:
        fi, fq = fourth_power(zi, zq)
        ai += fi
        aq += fq
    angle, _ = tm.cordic(-ai, -aq)
    return angle >> 2


# REFERENCE STREAM

def reference_blocks(frames, slots):
    """Blocks of consecutive frames, as the frame grid gives them."""
    return tm.grid(0, [(slots, True)], frames * tm.frame_length(slots, True))


def received(block, code, esn0_db, phase, frequency, rng):
    """Interpolant words of one block's transmitted symbols with carrier and floating noise."""
    if block.start == block.frame:
        sent = gs.header_symbols(rng)
    else:
        index = block.start - block.frame - tm.HEADER
        sent = gs.pilot_symbols() * 1j ** gs.scrambling_rotations(code, index + block.length)[index:]
    n = np.arange(block.start, block.start + len(sent))
    noise = math.sqrt(10 ** (-esn0_db / 10) / 2) * (rng.standard_normal(len(sent))
                                                    + 1j * rng.standard_normal(len(sent)))
    wave = UNIT * (sent * np.exp(1j * (phase + 2 * math.pi * frequency * n)) + noise)
    words = np.clip(np.floor(np.stack([wave.real, wave.imag], 1) + 0.5), -2048, 2047).astype(int)
    return [tuple(w) for w in words.tolist()]


def run(args):
    rng = np.random.default_rng(args.seed)
    blocks = reference_blocks(args.frames, args.slots)
    scramble = tm.scramble_sequence(*tm.scramble_starts(args.code))
    phase = rng.uniform(0, 2 * math.pi)
    frequency = args.residual         # turns per symbol

    fourth = []
    coherent = []
    slopes = []
    truth_fourth = []
    truth_coherent = []
    for block in blocks:
        symbols = received(block, args.code, args.esn0, phase, frequency, rng)
        used = tm.used_length(block)
        truth_fourth.append((phase / (2 * math.pi) + frequency * (block.start + (block.length - 1) / 2)) * 65536)
        truth_coherent.append((phase / (2 * math.pi) + frequency * (block.start + (used - 1) / 2)) * 65536)
        fourth.append(fourth_power_phase(symbols))
        estimate = tm.coherent_estimate(symbols[:used], tm.block_rotations(block, scramble))
        coherent.append(estimate.phase)
        slopes.append((estimate.slope, used // 2))

    # Estimate errors against the true phase at each block centre
    truth_fourth = np.array(truth_fourth)
    truth_coherent = np.array(truth_coherent)
    error_fourth = np.array([tm.wrap(int(round(r - t)), 14) for r, t in zip(fourth, truth_fourth)]) / 65536
    error_coherent = np.array([tm.wrap(int(round(r - t)), 16) for r, t in zip(coherent, truth_coherent)]) / 65536
    print(f"{len(blocks)} references, {len(blocks) - 1} periods, Es/N0 {args.esn0} dB, "
          f"residual {frequency * 1e6:.1f}e-6 turn per symbol")
    header = np.array([block.start == block.frame for block in blocks])
    for name, error in (("fourth power", error_fourth), ("coherent", error_coherent)):
        rms = [2 * math.pi * np.sqrt(np.mean(error[part] ** 2)) for part in (~header, header)]
        print(f"{name}: phase error {rms[0]:.3f} rad rms on pilot blocks, {rms[1]:.3f} on headers")

    # A period slips when the unwrap takes another branch than the one before, so that
    # the output turns by a whole ambiguity (a quarter or a whole turn) from then on
    for name, raws, bits, truth in (("fourth power", fourth, 14, truth_fourth),
                                    ("coherent", coherent, 16, truth_coherent)):
        unwrapped = [tm.wrap(raws[0], bits)]
        for raw in raws[1:]:
            unwrapped.append(unwrapped[-1] + tm.wrap(raw - unwrapped[-1], bits))
        branch = np.round((np.array(unwrapped) - truth) / (1 << bits))
        slips = branch[1:] != branch[:-1]
        print(f"{name}: {int(slips.sum())} of {len(slips)} periods slip ({100 * slips.mean():.1f}%)")

    # Slope error, per block kind, in LSBs of 2^-19 turn per symbol
    expected = frequency * 2 ** 19
    for half, name in ((18, "pilot block"), (13, "SOF")):
        values = np.array([s for s, h in slopes if h == half], float)
        print(f"slope of a {name}: mean {values.mean() - expected:+.1f} LSB off, "
              f"{values.std():.1f} LSB rms (Rs/{2 ** 19 / values.std():.0f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--esn0", type=float, default=1.0)
    parser.add_argument("--frames", type=int, default=100, help="QPSK frames of 360 slots")
    parser.add_argument("--slots", type=int, default=360)
    parser.add_argument("--residual", type=float, default=0.0, help="turns per symbol")
    parser.add_argument("--code", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    run(parser.parse_args())


if __name__ == "__main__":
    main()
