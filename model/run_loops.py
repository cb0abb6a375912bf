#!/usr/bin/env python3

import argparse
import math

import numpy as np

import gen_signal as gs
import tcr_model as tm

RESIDUAL_WINDOW = 1535                 # longest span between reference centres
DETECTOR_GAIN = 7400                   # frequency error LSBs per Rs at the test signals' level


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


def lock_points(references, history=8, step_limit=0xFF):
    """Block starts at which STATUS.LOCK would rise or fall, judged on the reference records."""
    changes = []
    locked = False
    for n in range(len(references)):
        window = list(range(max(0, n - history + 1), n + 1)) if history else [n]
        now = (n + 1 >= history
               and all(references[k].estimate.magnitude >= tm.EST_MIN_RESET for k in window)
               and all(abs(tm.wrap(references[k].phase - references[k - 1].phase, 16)) <= step_limit << 6
                       for k in window[1:]))
        if now != locked:
            changes.append((references[n].block.start, now))
            locked = now
    return changes


def report(trace, symbols, kinds, orders, rate, ppm, timing, offset, descriptors, settle, scramble):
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
          f"{np.abs(tail).max():.1f} Hz (bound Rs/3,070 = {rate / 3070:.1f} Hz), "
          f"mean {residual[settle:].mean():+.1f} Hz")
    late_errors = [e[3] for e in trace.errors if e[1] >= trace.interpolants[2 * min(settle, count - 1)][2]]
    late_slopes = [s[3].slope for s in trace.slopes
                   if s[0].start >= settle and s[3].slope_magnitude >= tm.EST_MIN_RESET]
    if late_errors and late_slopes:
        print(f"detector means after symbol {settle}: frequency error {np.mean(late_errors):+.2f} LSB "
              f"(about {np.mean(late_errors) / DETECTOR_GAIN * rate:+.0f} Hz), slope {np.mean(late_slopes):+.2f} "
              f"LSB ({np.mean(late_slopes) / 2 ** 19 * rate:+.0f} Hz) over {len(late_slopes)} blocks")
    if trace.fine_cycle is not None:
        taken = [s for s in trace.slopes if s[4]]
        late = [s[3].slope for s in taken if s[0].start >= settle]
        print(f"fine: FINE_FREQ from cycle {trace.fine_cycle}, {len(taken)} slope updates, "
              f"slope error after symbol {settle}: rms {np.sqrt(np.mean(np.square(late))) if late else 0:.1f} "
              f"LSB ({rate * np.sqrt(np.mean(np.square(late))) / 2 ** 19 if late else 0:.0f} Hz)")

    # Reference phase and output
    origin = int(np.nonzero(kinds == gs.KIND_HEADER)[0][0]) - slip
    blocks = tm.grid(origin, descriptors, count)
    references = tm.reference_phases(trace.symbols, blocks, scramble)
    steps = [tm.wrap(b.phase - a.phase, 16) / 65536 * 360 for a, b in zip(references, references[1:])]
    late = [abs(step) for b, step in zip(references[1:], steps) if b.block.start >= settle]
    held = sum(1 for r in references if r.held)
    print(f"reference: {len(references)} blocks, {held} held, largest phase step after symbol "
          f"{settle}: {max(late) if late else 0:.1f} degrees (unwrap limit 180)")
    for step_limit in (0x40, 0xFF):
        changes = lock_points(references, step_limit=step_limit)
        rises = [start for start, now in changes if now]
        falls = [start for start, now in changes if not now]
        print(f"lock (history 8, step limit {step_limit:#04x}, {(step_limit << 6) / 65536 * 360:.1f} degrees): "
              f"first at the block at symbol {rises[0] if rises else None}, {len(falls)} losses"
              + (f" (blocks at {falls})" if falls else ""))
    phases = tm.interpolate_phases(references, count)
    output = np.array([complex(*z) for z in tm.correct_output(trace.symbols, phases)]) / 512
    first = next((r.block for r in references if r.block.start >= settle), None)
    if first is None or first.start + first.length >= len(output):
        print("output: no closed period after the settling time")
        return None

    # Periods after a reference of a frame with pilots leave phase-corrected
    corrected = np.zeros(len(output), bool)
    for a, b in zip(references, references[1:]):
        if a.block.pilots:
            corrected[a.block.start + a.block.length:b.block.start + b.block.length] = True
    begin = first.start + first.length
    index = np.arange(begin, len(output))
    sent = symbols[nearest[index]]
    data = kinds[nearest[index]] == gs.KIND_DATA
    modulation = orders[nearest[index]]
    mask = data & corrected[index]
    wrong = decisions(output[index][mask], modulation[mask]) != decisions(sent[mask], modulation[mask])
    errors = int(wrong.sum())
    evm = 10 * math.log10(np.mean(np.abs(output[index][mask] - sent[mask]) ** 2))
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
    symbols, kinds, orders = gs.build_stream(frames, args.lead, 0, rng, lead_order=order, code=args.code)
    adc = gs.modulate(symbols, pairs, args.rate, args.rolloff, timing_offset=args.timing,
                      rate_ppm=args.ppm, freq_offset=args.offset, phase=1.0,
                      esn0_db=args.esn0, rng=rng, tilt_db=args.tilt)
    scramble = tm.scramble_starts(args.code)
    config = tm.Config(tm.step_word(args.rate), tm.freq_word(args.preset, args.rate),
                       tuple(args.timing_gain), tuple(args.carrier_gain),
                       tm.prototype(args.rolloff, args.taps), carrier_loop=not args.carrier_open,
                       fine_gain=tuple(args.fine_gain),
                       fine_from=args.fine, track_gain=tuple(args.track_gain), track_from=args.track, origin=args.lead, descriptors=[(slots, True)],
                       scramble=scramble)
    trace = tm.run_front_end(adc.tolist(), config)
    report(trace, symbols, kinds, orders, args.rate, args.ppm, args.timing, args.offset,
           [(slots, True)], args.settle, tm.scramble_sequence(*scramble))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rate", type=float, default=72e6)
    parser.add_argument("--symbols", type=int, default=12000)
    parser.add_argument("--modulation", choices=("qpsk", "8psk"), default="qpsk")
    parser.add_argument("--rolloff", type=float, default=0.2)
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--timing", type=float, default=0.45, help="timing offset in symbols")
    parser.add_argument("--ppm", type=float, default=30.0, help="symbol rate offset")
    parser.add_argument("--offset", type=float, default=300e3, help="carrier offset in Hz")
    parser.add_argument("--preset", type=float, default=0.0, help="FREQ register in Hz")
    parser.add_argument("--esn0", type=float, default=None)
    parser.add_argument("--carrier-open", action="store_true", help="carrier loop open, NCO at --preset")
    parser.add_argument("--timing-gain", type=int, nargs=2, default=(1, 11), metavar=("KP", "KI"))
    parser.add_argument("--carrier-gain", type=int, nargs=2, default=(12, 9), metavar=("KP", "KI"))
    parser.add_argument("--fine", type=int, default=None, help="on-time symbol at which FINE_FREQ is set")
    parser.add_argument("--fine-gain", type=int, nargs=2, default=(31, 4), metavar=("KP", "KI"))
    parser.add_argument("--track", type=int, default=None, help="on-time symbol at which FINE_GAIN changes")
    parser.add_argument("--track-gain", type=int, nargs=2, default=(31, 6), metavar=("KP", "KI"))
    parser.add_argument("--tilt", type=float, default=0.0, help="gain rise in dB from the lower to the upper band edge")
    parser.add_argument("--code", type=int, default=0, help="scrambling code")
    parser.add_argument("--settle", type=int, default=4000, help="symbols allowed for acquisition")
    parser.add_argument("--lead", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    scenario(parser.parse_args())


if __name__ == "__main__":
    main()
