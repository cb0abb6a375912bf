#!/usr/bin/env python3

import argparse
import math

import numpy as np

import gen_signal as gs
import tcr_model as tm

RESIDUAL_WINDOW = 1530                 # longest span between reference centres


def transmitted_index(trace, symbol_rate, rate_ppm, timing_offset):
    """Nearest transmitted symbol and timing error (in T) of every on-time interpolant."""
    period = gs.SAMPLE_RATE / (symbol_rate * (1 + rate_ppm * 1e-6))
    position = np.array([p[3] for p in trace.interpolants[0::2]])
    symbol = (position - gs.FIRST_POSITION) / period - timing_offset
    nearest = np.round(symbol).astype(int)
    return nearest, symbol - nearest


def settle_symbol(error, limit, length=100):
    """First on-time symbol after which every mean over `length` symbols stays within limit."""
    mean = np.convolve(error, np.ones(length) / length, mode="valid")
    outside = np.nonzero(np.abs(mean) > limit)[0]
    return int(outside[-1] + length) if len(outside) else 0


def decisions(points, order):
    angle = np.angle(points)
    if order == 4:
        return np.round((angle - math.pi / 4) / (math.pi / 2)).astype(int) % 4
    return np.round(angle / (math.pi / 4)).astype(int) % 8


def symbol_errors(output, ideal, order):
    """Decision errors per period after the best common quarter-turn rotation."""
    best = None
    for quarter in range(4):
        rotated = output * 1j ** quarter
        wrong = decisions(rotated, order) != decisions(ideal, order)
        if best is None or wrong.sum() < best.sum():
            best = wrong
    return best


def scenario(args):
    rng = np.random.default_rng(args.seed)
    order = 8 if args.modulation == "8psk" else 4
    pairs = int(args.symbols * 135e6 / args.rate)
    slots = 240 if order == 8 else 360
    frames = [dict(slots=slots, pilots=True, order=order)] * (args.symbols // 20000 + 2)
    symbols, kinds = gs.build_stream(frames, args.lead, 0, rng, lead_order=order)
    adc = gs.modulate(symbols, pairs, args.rate, args.rolloff, timing_offset=args.timing,
                      rate_ppm=args.ppm, freq_offset=args.offset, phase=1.0,
                      esn0_db=args.esn0, rng=rng)

    config = tm.Config(tm.step_word(args.rate), tm.freq_word(args.preset, args.rate),
                       tuple(args.timing_gain), tuple(args.carrier_gain),
                       tm.prototype(args.rolloff, args.taps))
    trace = tm.run_front_end(adc.tolist(), config)
    count = len(trace.symbols)
    nearest, timing_error = transmitted_index(trace, args.rate, args.ppm, args.timing)

    # Timing
    lock = settle_symbol(timing_error, 0.05)
    print(f"timing: settled within 0.05 T (100-symbol means) at symbol {lock}, "
          f"rms error after that {np.sqrt(np.mean(timing_error[lock:] ** 2)):.3f} T, "
          f"slip {nearest[lock] - lock:+d} symbols")

    # Carrier
    residual = args.offset - np.array([tm.freq_hz(w, args.rate) for w in trace.freq_now])
    for start, stop in ((0, 1000), (1000, 2000), (2000, 3000), (3000, 5000), (5000, 10000),
                        (10000, 20000), (20000, 50000), (50000, 100000), (100000, 200000)):
        if stop <= count:
            part = residual[start:stop]
            print(f"carrier: symbols {start:6d} to {stop:6d}: residual mean {part.mean():+10.1f} Hz,"
                  f" std {part.std():9.1f} Hz")
    span = np.convolve(residual, np.ones(RESIDUAL_WINDOW) / RESIDUAL_WINDOW, mode="valid")
    tail = span[args.settle:] if args.settle < len(span) else span[-1:]
    print(f"carrier: after symbol {args.settle}, largest {RESIDUAL_WINDOW}-symbol mean residual "
          f"{np.abs(tail).max():.1f} Hz (bound Rs/12,240 = {args.rate / 12240:.1f} Hz)")

    # Reference phase and output
    shift = nearest[lock] - lock
    origin = int(np.nonzero(kinds == gs.KIND_HEADER)[0][0]) - shift
    blocks = tm.grid(origin, [(slots, True)], count)
    estimates = tm.reference_phases(trace.symbols, blocks)
    steps = [tm.wrap(b[3] - a[3], 16) / 65536 * 360 for a, b in zip(estimates, estimates[1:])]
    phases = tm.interpolate_phases(estimates, count)
    output = np.array([complex(*z) for z in tm.correct_output(trace.symbols, phases)])
    first = next(a for a in estimates if a[0] >= args.settle)
    usable = range(first[0] + first[1], len(output))
    sent = np.array([symbols[nearest[n]] for n in usable])
    data = np.array([kinds[nearest[n]] == gs.KIND_DATA for n in usable])
    wrong = symbol_errors(output[first[0] + first[1]:][data], sent[data], order)
    late = [s for a, s in zip(estimates[1:], steps) if a[0] >= args.settle]
    print(f"reference: {len(estimates)} blocks, largest phase step after symbol {args.settle}: "
          f"{max(abs(s) for s in late) if late else 0:.1f} degrees (unwrap limit 45)")
    print(f"output: {len(sent)} symbols after the first reference past symbol {args.settle}, "
          f"{int(wrong.sum())} data decision errors")
    evm = output[first[0] + first[1]:][data] / 512
    ideal = sent[data]
    best = min(range(4), key=lambda q: np.mean(np.abs(evm * 1j ** q - ideal) ** 2))
    print(f"output: error vector {10 * math.log10(np.mean(np.abs(evm * 1j ** best - ideal) ** 2)):.1f} dB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rate", type=float, default=72e6)
    parser.add_argument("--symbols", type=int, default=12000)
    parser.add_argument("--modulation", choices=("qpsk", "8psk"), default="qpsk")
    parser.add_argument("--rolloff", type=float, default=0.2)
    parser.add_argument("--taps", type=int, default=7)
    parser.add_argument("--timing", type=float, default=0.45, help="timing offset in symbols")
    parser.add_argument("--ppm", type=float, default=30.0, help="symbol rate offset")
    parser.add_argument("--offset", type=float, default=300e3, help="carrier offset in Hz")
    parser.add_argument("--preset", type=float, default=0.0, help="FREQ register in Hz")
    parser.add_argument("--esn0", type=float, default=None)
    parser.add_argument("--timing-gain", type=int, nargs=2, default=(1, 10), metavar=("KP", "KI"))
    parser.add_argument("--carrier-gain", type=int, nargs=2, default=(12, 9), metavar=("KP", "KI"))
    parser.add_argument("--settle", type=int, default=4000, help="symbols allowed for acquisition")
    parser.add_argument("--lead", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    scenario(parser.parse_args())


if __name__ == "__main__":
    main()
