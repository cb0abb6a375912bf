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


def decisions(points, orders):
    angle = np.angle(points)
    qpsk = np.round((angle - math.pi / 4) / (math.pi / 2)).astype(int) % 4
    psk8 = np.round(angle / (math.pi / 4)).astype(int) % 8
    return np.where(orders == 4, qpsk, psk8)


def symbol_errors(output, ideal, orders):
    """Decision errors after the best common quarter-turn rotation."""
    best = None
    for quarter in range(4):
        wrong = decisions(output * 1j ** quarter, orders) != decisions(ideal, orders)
        if best is None or wrong.sum() < best.sum():
            best = wrong
    return best


def tracked_errors(output, ideal, orders, block=200):
    """Decision errors after removing each block's mean phase error, and the phase drift."""
    wrong = 0
    turns = []
    for start in range(0, len(output), block):
        part = slice(start, start + block)
        rotation = np.angle(np.sum(output[part] * np.conj(ideal[part])))
        turns.append(rotation)
        wrong += int((decisions(output[part] * np.exp(-1j * rotation), orders[part])
                      != decisions(ideal[part], orders[part])).sum())
    drift = np.degrees(np.ptp(np.unwrap(turns))) if turns else 0.0
    return wrong, drift


def report(trace, symbols, kinds, orders, rate, ppm, timing, offset, descriptors, settle):
    """Prints the closed-loop figures of one run; returns the output decision errors."""
    count = len(trace.symbols)
    nearest, timing_error = transmitted_index(trace, rate, ppm, timing)

    # Timing
    lock = settle_symbol(timing_error, 0.05)
    slip = int(nearest[lock] - lock) if lock < count else 0
    print(f"timing: settled within 0.05 T (100-symbol means) at symbol {lock}, "
          f"rms error after that {np.sqrt(np.mean(timing_error[lock:] ** 2)):.3f} T, "
          f"slip {slip:+d} symbols")

    # Carrier
    residual = offset - np.array([tm.freq_hz(w, rate) for w in trace.freq_now])
    for start, stop in ((0, 1000), (1000, 2000), (2000, 3000), (3000, 5000), (5000, 10000),
                        (10000, 20000), (20000, 50000), (50000, 100000), (100000, 200000)):
        if stop <= count:
            part = residual[start:stop]
            print(f"carrier: symbols {start:6d} to {stop:6d}: residual mean {part.mean():+10.1f} Hz,"
                  f" std {part.std():9.1f} Hz")
    span = np.convolve(residual, np.ones(RESIDUAL_WINDOW) / RESIDUAL_WINDOW, mode="valid")
    tail = span[settle:] if settle < len(span) else residual[-1:]
    print(f"carrier: after symbol {settle}, largest {RESIDUAL_WINDOW}-symbol mean residual "
          f"{np.abs(tail).max():.1f} Hz (bound Rs/12,240 = {rate / 12240:.1f} Hz)")

    # Reference phase and output
    origin = int(np.nonzero(kinds == gs.KIND_HEADER)[0][0]) - slip
    blocks = tm.grid(origin, descriptors, count)
    estimates = tm.reference_phases(trace.symbols, blocks)
    steps = [tm.wrap(b[3] - a[3], 16) / 65536 * 360 for a, b in zip(estimates, estimates[1:])]
    late = [abs(step) for a, step in zip(estimates[1:], steps) if a[0] >= settle]
    held = sum(1 for e in estimates if e[5])
    print(f"reference: {len(estimates)} blocks, {held} held, largest phase step after symbol "
          f"{settle}: {max(late) if late else 0:.1f} degrees (unwrap limit 45)")
    phases = tm.interpolate_phases(estimates, count)
    output = np.array([complex(*z) for z in tm.correct_output(trace.symbols, phases)]) / 512
    first = next((e for e in estimates if e[0] >= settle), None)
    if first is None or first[0] + first[1] >= len(output):
        print("output: no closed period after the settling time")
        return None

    # Periods after a reference of a frame with pilots leave phase-corrected
    corrected = np.zeros(len(output), bool)
    for a, b in zip(estimates, estimates[1:]):
        if a[2]:
            corrected[a[0] + a[1]:b[0] + b[1]] = True
    begin = first[0] + first[1]
    index = np.arange(begin, len(output))
    sent = symbols[nearest[index]]
    data = kinds[nearest[index]] == gs.KIND_DATA
    modulation = orders[nearest[index]]
    mask = data & corrected[index]
    wrong = symbol_errors(output[index][mask], sent[mask], modulation[mask])
    errors = int(wrong.sum())
    best = min(range(4), key=lambda q: np.mean(np.abs(output[index][mask] * 1j ** q - sent[mask]) ** 2))
    evm = 10 * math.log10(np.mean(np.abs(output[index][mask] * 1j ** best - sent[mask]) ** 2))
    print(f"output: symbols {begin} to {len(output)} in closed periods, {int(mask.sum())} "
          f"phase-corrected data symbols, {errors} decision errors, error vector {evm:.1f} dB")
    rest = data & ~corrected[index]
    tracked = 0
    if rest.any():
        tracked, drift = tracked_errors(output[index][rest], sent[rest], modulation[rest])
        print(f"output: {int(rest.sum())} data symbols without pilots (carrier NCO only), "
              f"{tracked} decision errors after removing each 200-symbol mean phase, "
              f"phase drift {drift:.1f} degrees")
    return errors + tracked


def scenario(args):
    rng = np.random.default_rng(args.seed)
    order = 8 if args.modulation == "8psk" else 4
    pairs = int(args.symbols * 135e6 / args.rate)
    slots = 240 if order == 8 else 360
    frames = [dict(slots=slots, pilots=True, order=order)] * (args.symbols // 20000 + 2)
    symbols, kinds, orders = gs.build_stream(frames, args.lead, 0, rng, lead_order=order)
    adc = gs.modulate(symbols, pairs, args.rate, args.rolloff, timing_offset=args.timing,
                      rate_ppm=args.ppm, freq_offset=args.offset, phase=1.0,
                      esn0_db=args.esn0, rng=rng)
    config = tm.Config(tm.step_word(args.rate), tm.freq_word(args.preset, args.rate),
                       tuple(args.timing_gain), tuple(args.carrier_gain),
                       tm.prototype(args.rolloff, args.taps))
    trace = tm.run_front_end(adc.tolist(), config)
    report(trace, symbols, kinds, orders, args.rate, args.ppm, args.timing, args.offset,
           [(slots, True)], args.settle)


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
    parser.add_argument("--timing-gain", type=int, nargs=2, default=(1, 11), metavar=("KP", "KI"))
    parser.add_argument("--carrier-gain", type=int, nargs=2, default=(12, 9), metavar=("KP", "KI"))
    parser.add_argument("--settle", type=int, default=4000, help="symbols allowed for acquisition")
    parser.add_argument("--lead", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    scenario(parser.parse_args())


if __name__ == "__main__":
    main()
