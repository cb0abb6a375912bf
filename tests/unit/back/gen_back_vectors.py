#!/usr/bin/env python3

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_signal as gs  # noqa: E402
import tcr_model as tm  # noqa: E402

BODY_LONGEST = tm.LONGEST_FRAME - tm.HEADER


def arguments():
    parser = argparse.ArgumentParser(description="Symbol streams and model results for the back-end testbenches")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    return parser.parse_args()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def word12(value):
    return int(value) & 0xFFF


# SIGNAL

def frame(rng, slots, pilots, blank=()):
    return dict(slots=slots, pilots=pilots, order=int(rng.choice((4, 8))), blank=blank)


def carrier(count, rng, drift):
    """Carrier phase per symbol in radians, with the residual frequency changed every 3,000 symbols."""
    theta = np.empty(count)
    phase = float(rng.uniform(0, 2 * math.pi))
    for start in range(0, count, 3000):
        if drift:
            df = float(rng.uniform(-1.0, 1.0)) / 4000.0
        elif rng.random() < 0.25:
            df = float(rng.uniform(-0.03, 0.03))
        else:
            df = float(rng.uniform(-0.004, 0.004))
        stop = min(count, start + 3000)
        theta[start:stop] = phase + 2 * math.pi * df * np.arange(stop - start)
        phase = theta[stop - 1] + 2 * math.pi * df
    return theta


def quantize(symbols, theta, levels, noise, rng):
    """Interpolant words: a unit symbol at the given level in LSBs, turned, with noise, rounded and saturated."""
    wave = symbols * levels * np.exp(1j * theta)
    wave = wave + noise * (rng.standard_normal(len(wave)) + 1j * rng.standard_normal(len(wave)))
    real = np.clip(np.floor(wave.real + 0.5), -2048, 2047).astype(int)
    imag = np.clip(np.floor(wave.imag + 0.5), -2048, 2047).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


# GRID

def build(segments, code, rng, drift=False):
    """Joins segments, each cut where the next one's origin write acts.

    A segment is (lead, frames, cut): the symbols before its first header, which are also
    the value of the origin write that places it, and the number of its symbols sent before
    the next write (None for the last segment). Returns the interpolant words, the kinds,
    every block that starts before its cut with that cut, the frames started, and the
    mid-stream writes as (first symbol after the write, value).
    """
    symbols = []
    kinds = []
    levels = []
    blocks = []
    started = []
    writes = []
    for lead, frames, cut in segments:
        offset = len(symbols)
        if offset:
            writes.append((offset, lead))
        body, body_kinds, _ = gs.build_stream(frames, lead, 0, rng, code=code)
        body_levels = [np.full(lead, float(rng.uniform(150, 900)))]
        body_levels += [np.full(gs.frame_length(f["slots"], f["pilots"]), f["level"]) for f in frames]
        cut = len(body) if cut is None else cut
        stop = offset + cut
        symbols.extend(body[:cut].tolist())
        kinds.extend(body_kinds[:cut].tolist())
        levels.extend(np.concatenate(body_levels)[:cut].tolist())
        start = offset + lead
        for f in frames:
            if start < stop:
                started.append(f)
            for block_offset, length in tm.frame_blocks(f["slots"], f["pilots"]):
                if start + block_offset < stop:
                    blocks.append((tm.Block(start + block_offset, length, f["pilots"], start), stop))
            start += gs.frame_length(f["slots"], f["pilots"])
    noise = np.repeat(rng.uniform(0, 90, len(symbols) // 1000 + 1), 1000)[:len(symbols)]
    theta = carrier(len(symbols), rng, drift)
    words = quantize(np.array(symbols), theta, np.array(levels), noise, rng)
    return words, kinds, blocks, started, writes


def period_closes(blocks, writes):
    """First symbol after every period end: block ends before their cut, and cuts of periods that hold symbols."""
    ends = [(b.start + b.length, 0) for b, stop in blocks if b.start + b.length <= stop]
    cuts = [(at, 1) for at, _ in writes]
    closes = []
    for at, cut in sorted(ends + cuts):
        if not cut or not closes or closes[-1] != at:
            closes.append(at)
    return closes


def tag_of(block, closes):
    return sum(1 for c in closes if c <= block.start) & 0xF


def descriptor_words(frames):
    return [f"{(n & 0xF) << 12 | (0x200 if f['pilots'] else 0) | f['slots']:04x}" for n, f in enumerate(frames)]


# ESTIMATOR VECTORS

def estimator(folder, code, est_min, rng):
    choices = [(360, True), (90, True), (60, False), (180, True), (17, True), (240, True), (1, True),
               (36, True), (16, True), (45, False), (33, True), (144, True)]

    def frames(n):
        out = []
        for _ in range(n):
            slots, pilots = choices[int(rng.integers(0, len(choices)))]
            pilot_count = gs.pilot_count(slots, pilots)
            blank = (int(rng.integers(1, pilot_count + 1)),) if pilot_count and rng.random() < 0.3 else ()
            f = frame(rng, slots, pilots, blank)
            f["level"] = float(rng.choice((60.0, 180.0, 400.0, 550.0, 700.0, 900.0, 1100.0, 2600.0)))
            out.append(f)
        return out

    # Origin writes in a data slot, inside a SOF, in a header after its SOF, inside a pilot
    # block, and right after a pilot block with a header at once, which puts two references
    # close together.
    first = frames(6)
    second = frames(5)
    third = frames(5)
    fourth = frames(4)
    fifth = frames(14)
    for f in (first, second, third, fourth):
        f[0].update(slots=60, pilots=True)
    first[2].update(slots=90, pilots=True)
    lead = 200
    first_length = sum(gs.frame_length(f["slots"], f["pilots"]) for f in first[:2])
    segments = [
        (lead, first, lead + first_length + 90 + 700),                        # data slot
        (0, second, gs.frame_length(60, True) + 10),                          # SOF symbol 10
        (5, third, 5 + gs.frame_length(60, True) + 50),                       # header symbol 50
        (300, fourth, 300 + 90 + 16 * 90 + 20),                               # pilot symbol 20
        (0, [dict(fifth[0], slots=60, pilots=True)], 90 + 16 * 90 + 36),      # right after a pilot block
        (0, fifth, None),
    ]
    words, _, blocks, started, writes = build(segments, code, rng)
    count = len(words)
    closes = period_closes(blocks, writes)
    starts = tm.scramble_starts(code)
    scramble = tm.scramble_sequence(*starts)

    whole = [b for b, stop in blocks if b.start + tm.used_length(b) <= stop]
    references = tm.reference_phases(words, whole, scramble, est_min)
    expect = []
    for ref in references:
        b = ref.block
        e = ref.estimate
        last = b.start + tm.used_length(b) - 1
        flags = int(ref.held) << 1 | int(e.slope_magnitude >= est_min)
        expect.append(f"{last:05x}{tag_of(b, closes):01x}{flags:01x}{ref.phase:04x}{e.magnitude:04x}"
                      f"{e.slope & 0xFFFF:04x}{e.slope_magnitude:04x}")

    descriptors = descriptor_words(started)
    params = [count, est_min, *starts, lead, len(writes), len(descriptors), len(expect)]
    write_lines(os.path.join(folder, "est_params.hex"), [f"{p:08x}" for p in params])
    write_lines(os.path.join(folder, "est_origins.hex"), [f"{at:05x}{n:04x}" for at, n in writes])
    write_lines(os.path.join(folder, "est_descriptors.hex"), descriptors)
    write_lines(os.path.join(folder, "est_symbols.hex"), [f"{word12(i):03x}{word12(q):03x}" for i, q in words])
    write_lines(os.path.join(folder, "est_expect.hex"), expect)
    held = sum(1 for r in references if r.held)
    passed = sum(1 for r in references if r.estimate.slope_magnitude >= est_min)
    print(f"gen_back_vectors: estimator stream of {count} symbols, {len(references)} references "
          f"({held} held, {passed} slopes valid), {len(writes)} origin writes")


# OUTPUT VECTORS

# The main stream places frame 0 after a lead. The header stream starts with frame 0's header,
# as RUN places it, in a frame without pilots.
OUTPUT_PLAN = [(90, True, ()), (60, True, (2,)), (60, False, ()), (180, True, ()), (17, True, ()),
               (45, False, ()), (240, True, (5,)), (33, True, ()), (90, True, ())]
HEADER_PLAN = [(2, False, ()), (45, False, ()), (90, True, (2,)), (36, False, ()), (33, True, ()),
               (60, False, ()), (90, True, ())]


def output(folder, code, est_min, rng, prefix="out", plan=OUTPUT_PLAN, lead=300):
    frames = []
    for slots, pilots, blank in plan:
        f = frame(rng, slots, pilots, blank)
        f["level"] = float(rng.uniform(250, 900))
        frames.append(f)
    words, kinds, blocks, _, _ = build([(lead, frames, None)], code, rng, drift=True)
    count = len(words)
    starts = tm.scramble_starts(code)
    references = tm.reference_phases(words, [b for b, _ in blocks], tm.scramble_sequence(*starts), est_min)
    phases = tm.interpolate_phases(references, count)

    # The model derotates a period that passes by phase 0; the block leaves it unchanged.
    passing = [False] * count
    if tm.first_period_passes(references):
        first = references[0].block
        passing[:first.start + first.length] = [True] * (first.start + first.length)
    for a, b in zip(references, references[1:]):
        if not a.block.pilots:
            for s in range(a.block.start + a.block.length, b.block.start + b.block.length):
                passing[s] = True
    expect = []
    for s, (z, phase) in enumerate(zip(words, phases)):
        if phase is None:
            break
        i, q = z if passing[s] else tm.correct_output([z], [phase])[0]
        expect.append(f"{int(kinds[s] != gs.KIND_DATA)}{word12(i):03x}{word12(q):03x}")

    descriptors = descriptor_words(frames)
    params = [count, est_min, *starts, lead, 0, len(descriptors), len(expect)]
    write_lines(os.path.join(folder, f"{prefix}_params.hex"), [f"{p:08x}" for p in params])
    write_lines(os.path.join(folder, f"{prefix}_descriptors.hex"), descriptors)
    write_lines(os.path.join(folder, f"{prefix}_symbols.hex"),
                [f"{int(k != gs.KIND_DATA)}{word12(i):03x}{word12(q):03x}" for (i, q), k in zip(words, kinds)])
    write_lines(os.path.join(folder, f"{prefix}_expect.hex"), expect)
    print(f"gen_back_vectors: {prefix} stream of {count} symbols, {len(references)} references "
          f"({sum(1 for r in references if r.held)} held), {len(expect)} symbols with a closing estimate")


# ARBITER VECTORS

def ring_requests(arbitration, cycles, rng):
    """Requests of the ring's writer and reader, cycle by cycle, with the model's grants fed back.

    The writer requests a word in the cycle after its second symbol and counts it written at
    its grant. The reader requests only written words, at most three ahead of the symbol
    being sent, and never in the cycle after a grant. Symbols arrive in bursts, and the
    output drains at random with pauses, so the two meet on every bank.
    """
    arbiter = tm.PilotArbiter(arbitration)
    lines = []
    meetings = [0] * tm.RING_BANKS
    symbols = words_written = write_pending = 0
    wr_req = False
    wr_bank = 0
    rd_req = False
    rd_bank = 0
    read_words = 0
    landing = []                       # cycles at which granted words land
    landed = emitted = 0
    pause = 0
    for cycle in range(cycles):
        grant = arbiter.step(wr_req, wr_bank, rd_req, rd_bank)
        meetings[wr_bank] += int(wr_req and rd_req and wr_bank == rd_bank)
        # {wr_req, wr_bank, rd_req, rd_bank, bank_en, bank_we, wr_grant, rd_grant, stall}
        word = int(wr_req) << 16 | wr_bank << 14 | int(rd_req) << 13 | rd_bank << 11
        for bank in range(tm.RING_BANKS):
            word |= int(grant.bank_en[bank]) << (7 + bank) | int(grant.bank_we[bank]) << (3 + bank)
        word |= int(grant.wr_grant) << 2 | int(grant.rd_grant) << 1 | int(grant.stall)
        lines.append(f"{word:05x}")

        # Reader: the request is registered, as is the word count
        issue = not rd_req and read_words != words_written and read_words - emitted // 2 < 3
        if grant.rd_grant:
            landing.append(cycle + 2)
        if issue:
            next_rd_req, rd_bank = True, read_words % tm.RING_BANKS
        else:
            next_rd_req = rd_req and not grant.rd_grant
        read_words += int(grant.rd_grant)
        while landing and landing[0] <= cycle:
            landing.pop(0)
            landed += 1
        if pause:
            pause -= 1
        elif rng.random() < 0.01:
            pause = int(rng.integers(1, 40))
        elif landed > emitted // 2 and rng.random() < 0.6:
            emitted += 1

        # Writer: a word request follows its second symbol by one cycle
        if write_pending and grant.wr_grant:
            words_written += 1
            write_pending = 0
        burst = (cycle // 150) % 3 == 0
        arrives = rng.random() < (0.9 if burst else 0.35) and symbols // 2 - emitted // 2 < 1000
        next_wr_req = arrives and symbols % 2 == 1
        if next_wr_req:
            wr_bank = (symbols // 2) % tm.RING_BANKS
            write_pending = 1
        symbols += int(arrives)
        wr_req, rd_req = next_wr_req, next_rd_req
    return lines, meetings, arbiter.stalls


def arbiter_vectors(folder, rng):
    for arbitration in tm.ARBITRATIONS:
        lines, meetings, stalls = ring_requests(arbitration, 40000, rng)
        if min(meetings) < 20:
            sys.exit(f"gen_back_vectors: {arbitration} vectors meet too seldom on some bank: {meetings}")
        write_lines(os.path.join(folder, f"arb_{arbitration}.hex"), lines)
        print(f"gen_back_vectors: {arbitration} arbiter vectors of {len(lines)} cycles, meetings by bank "
              f"{meetings}, ring read stalls {stalls}")


def main():
    args = arguments()
    rng = np.random.default_rng(args.seed)
    code = int(rng.integers(0, tm.SCRAMBLE_PERIOD)) if args.seed > 1 else 0
    start_a, start_b = tm.scramble_starts(code)
    est_min = (0x0100, 0x0100, 0x0300)[args.seed % 3]
    os.makedirs(args.out, exist_ok=True)

    # Codes of the SOF and of a whole longest frame body, as the frame grid testbench reads them
    rotations = tm.scramble_sequence(start_a, start_b, BODY_LONGEST)
    write_lines(os.path.join(args.out, "scramble.hex"),
                [f"{start_a:05x}", f"{start_b:05x}"] + [f"{r:x}" for r in rotations])
    write_lines(os.path.join(args.out, "sof.hex"), [f"{r:x}" for r in tm.SOF_ROTATIONS])
    estimator(args.out, code, est_min, rng)
    output(args.out, code, est_min, rng)
    arbiter_vectors(args.out, rng)
    output(args.out, code, est_min, rng, prefix="hdr", plan=HEADER_PLAN, lead=0)
    print(f"gen_back_vectors: code {code}, SCRAMBLE_A {start_a:05x}, SCRAMBLE_B {start_b:05x}, EST_MIN {est_min:04x}")


if __name__ == "__main__":
    main()
