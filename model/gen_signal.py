#!/usr/bin/env python3

import functools
import math

import numpy as np

SAMPLE_RATE = 270e6
HEADER = 90
SLOT = 90
PILOT_BLOCK = 36
PILOT_EVERY = 16
SOF = 0x18D2E82
SOF_BITS = 26
UNIT_LEVEL = 256.0           # ADC LSBs for a unit-amplitude symbol
PULSE_SPAN = 12              # symbols either side of the pulse centre
FIRST_POSITION = 2.0         # stream sample of symbol 0 with no timing offset

KIND_DATA = 0
KIND_HEADER = 1
KIND_PILOT = 2
KIND_BLANK = 3               # pilot position sent with zero amplitude

GOLD_PERIOD = (1 << 18) - 1
GOLD_SHIFT = 131072


def pilot_count(slots, pilots):
    return (slots - 1) // PILOT_EVERY if pilots else 0


def frame_length(slots, pilots):
    return HEADER + SLOT * slots + PILOT_BLOCK * pilot_count(slots, pilots)


def rrc_pulse(t, rolloff):
    t = np.asarray(t, dtype=float)
    pulse = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    singular = np.abs(np.abs(t) - 1.0 / (4.0 * rolloff)) < 1e-9
    other = ~(centre | singular)
    pulse[centre] = 1.0 - rolloff + 4.0 * rolloff / math.pi
    pulse[singular] = rolloff / math.sqrt(2.0) * (
        (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * rolloff))
        + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * rolloff)))
    x = t[other]
    pulse[other] = (np.sin(math.pi * x * (1.0 - rolloff))
                    + 4.0 * rolloff * x * np.cos(math.pi * x * (1.0 + rolloff))) / (
        math.pi * x * (1.0 - (4.0 * rolloff * x) ** 2))

    # Peak normalized to 1, so an on-time sample carries the symbol at unit gain
    return pulse / (1.0 - rolloff + 4.0 * rolloff / math.pi)


def data_symbols(count, order, rng):
    points = rng.integers(0, order, count)
    if order == 4:
        return np.exp(1j * (math.pi / 4 + math.pi / 2 * points))
    return np.exp(1j * math.pi / 4 * points)


def header_symbols(rng):
    plsc = int(rng.integers(0, 1 << 62)) << 2 | int(rng.integers(0, 4))
    bits = [(SOF >> (SOF_BITS - 1 - n)) & 1 for n in range(SOF_BITS)]
    bits += [(plsc >> (63 - n)) & 1 for n in range(64)]

    # pi/2-BPSK: odd symbols (counted from 0) turn by a further quarter
    base = np.exp(1j * math.pi / 4)
    return np.array([(1 - 2 * b) * base * (1j if n % 2 else 1) for n, b in enumerate(bits)])


def pilot_symbols(count=PILOT_BLOCK):
    return np.full(count, (1 + 1j) / math.sqrt(2))


@functools.lru_cache(maxsize=1)
def m_sequences():
    """The x and y m-sequences of the physical-layer scrambler over one period."""
    x = [0] * GOLD_PERIOD
    y = [0] * GOLD_PERIOD
    x[0] = 1
    y[:18] = [1] * 18
    for i in range(GOLD_PERIOD - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return np.array(x, np.int64), np.array(y, np.int64)


def scrambling_rotations(code, count):
    """R_n(i) = 2 z_n((i + 131072) mod (2^18 - 1)) + z_n(i) for i from 0."""
    x, y = m_sequences()

    def gold(i):
        return x[(i + code) % GOLD_PERIOD] ^ y[i]

    i = np.arange(count)
    return 2 * gold((i + GOLD_SHIFT) % GOLD_PERIOD) + gold(i)


def build_stream(frames, lead, tail, rng, lead_order=4, code=0):
    """Symbols, kinds and data orders of a lead of data, the frames and a tail of data.

    frames: dicts with slots, pilots, order and optionally blank, the pilot blocks
    (counted from 1) that are sent with zero amplitude. Every frame after its header
    is scrambled with Gold code `code`.
    """
    symbols = [data_symbols(lead, lead_order, rng)]
    kinds = [np.full(lead, KIND_DATA)]
    orders = [np.full(lead, lead_order)]
    for frame in frames:
        symbols.append(header_symbols(rng))
        kinds.append(np.full(HEADER, KIND_HEADER))
        body = []
        body_kinds = []
        blanks = frame.get("blank", ())
        block = 0
        for slot in range(1, frame["slots"] + 1):
            body.append(data_symbols(SLOT, frame["order"], rng))
            body_kinds.append(np.full(SLOT, KIND_DATA))
            if frame["pilots"] and slot % PILOT_EVERY == 0 and slot != frame["slots"]:
                block += 1
                if block in blanks:
                    body.append(np.zeros(PILOT_BLOCK, complex))
                    body_kinds.append(np.full(PILOT_BLOCK, KIND_BLANK))
                else:
                    body.append(pilot_symbols())
                    body_kinds.append(np.full(PILOT_BLOCK, KIND_PILOT))
        body = np.concatenate(body)
        symbols.append(body * 1j ** scrambling_rotations(code, len(body)))
        kinds += body_kinds
        orders.append(np.full(HEADER + len(body), frame["order"]))
    last_order = frames[-1]["order"] if frames else lead_order
    symbols.append(data_symbols(tail, last_order, rng))
    kinds.append(np.full(tail, KIND_DATA))
    orders.append(np.full(tail, last_order))
    return np.concatenate(symbols), np.concatenate(kinds), np.concatenate(orders)


def modulate(symbols, pairs, symbol_rate, rolloff, timing_offset=0.0, rate_ppm=0.0,
             freq_offset=0.0, phase=0.0, esn0_db=None, rng=None, level=UNIT_LEVEL,
             precursor=None, tilt_db=0.0):
    """ADC pairs (pairs x 4: i0, q0, i1, q1) of the shaped, offset and quantized stream.

    Symbol k is centred at stream sample FIRST_POSITION + sps * (k + timing_offset), with
    sps = SAMPLE_RATE / (symbol_rate * (1 + rate_ppm * 1e-6)).
    """
    samples = 2 * pairs
    sps = SAMPLE_RATE / (symbol_rate * (1.0 + rate_ppm * 1e-6))
    if precursor is None:
        precursor = data_symbols(PULSE_SPAN + 2, 4, rng)
    padded = np.concatenate([precursor, symbols])
    offset = len(precursor)

    # Pulse sum around each sample's nearest symbols
    n = np.arange(samples)
    position = (n - FIRST_POSITION) / sps - timing_offset
    base = np.floor(position).astype(int)
    wave = np.zeros(samples, complex)
    for d in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = base + d
        index = k + offset
        valid = (index >= 0) & (index < len(padded))
        wave[valid] += padded[index[valid]] * rrc_pulse(position[valid] - k[valid], rolloff)

    # Tilt, carrier, noise, ADC
    if tilt_db:
        frequency = np.fft.fftfreq(samples) * SAMPLE_RATE / symbol_rate
        wave = np.fft.ifft(np.fft.fft(wave) * 10 ** (tilt_db / 20 * frequency))
    wave *= np.exp(1j * (2 * math.pi * freq_offset * n / SAMPLE_RATE + phase))
    if esn0_db is not None:
        power = np.mean(np.abs(wave) ** 2)
        wave += channel_noise(samples, sps, rolloff, power / 10 ** (esn0_db / 10), rng)
    adc_i = np.clip(np.floor(level * wave.real + 0.5), -511, 511).astype(int)
    adc_q = np.clip(np.floor(level * wave.imag + 0.5), -511, 511).astype(int)
    return np.stack([adc_i[0::2], adc_q[0::2], adc_i[1::2], adc_q[1::2]], axis=1)


def channel_noise(samples, sps, rolloff, density, rng):
    """Noise of density N0 (signal power times T over Es/N0), band-limited as by the tuner's filter."""
    sigma = math.sqrt(density * sps / 2)
    noise = sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    spectrum = np.fft.fft(noise)
    frequency = np.abs(np.fft.fftfreq(samples)) * sps
    spectrum[frequency > 0.55 * (1 + rolloff)] = 0
    return np.fft.ifft(spectrum)


def symbols_needed(pairs, symbol_rate, timing_offset=0.0):
    sps = SAMPLE_RATE / symbol_rate
    return int(math.ceil((2 * pairs - FIRST_POSITION) / sps - timing_offset)) + PULSE_SPAN + 2
