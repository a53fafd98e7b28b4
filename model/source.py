"""Test carrier for the reference model: a QPSK carrier split into tagged subchannels."""

from dataclasses import dataclass

import numpy as np

import coeffs

SUBCHANNELS = 8
ROLLOFF = 0.35
PULSE_SPAN = 12
INVERSE_TAPS = 64
INVERSE_DELAY = 32
MF_DELAY = 6


def rrc(t, beta=ROLLOFF):
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    rest = ~(centre | edge)
    out[centre] = 1 - beta + 4 * beta / np.pi
    out[edge] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                     + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    r = t[rest]
    out[rest] = ((np.sin(np.pi * r * (1 - beta)) + 4 * beta * r * np.cos(np.pi * r * (1 + beta)))
                 / (np.pi * r * (1 - (4 * beta * r) ** 2)))
    return out


def bank_delay(taps):
    """Frames from channelizer input to rebuilt carrier, synthesis included."""
    return INVERSE_DELAY + taps // 2 - 1


def inverse_branches(taps):
    """Least-squares inverse of each synthesis branch, 1024 taken as unity gain."""
    proto = np.array(coeffs.prototype(taps)) / 1024
    length = INVERSE_TAPS + taps - 1
    target = np.zeros(length)
    target[bank_delay(taps)] = 1
    inverses = []
    for p in range(SUBCHANNELS):
        branch = proto[p::SUBCHANNELS]
        matrix = np.zeros((length, INVERSE_TAPS))
        for j in range(INVERSE_TAPS):
            matrix[j:j + taps, j] = branch
        solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
        inverses.append(solution)
    return np.array(inverses)


@dataclass
class Carrier:
    symbols: np.ndarray       # complex, +-1 +-1j
    centres: np.ndarray       # symbol centres in carrier samples
    samples: np.ndarray       # complex carrier from sample `start` on
    start: int


def qpsk_carrier(rng, first, last, rate, amplitude, timing=0.0, frequency=0.0, phase=0.0,
                 es_n0_db=None):
    """Carrier samples first .. last-1 at 165 Msps.

    rate is in symbols per cycle (two carrier samples), timing shifts the symbol
    centres by that fraction of a symbol, frequency is in turns per symbol and
    amplitude is the peak of one pulse in each part.
    """
    spacing = 2 / rate
    k_first = int(np.floor(first / spacing - timing)) - PULSE_SPAN
    k_last = int(np.ceil(last / spacing - timing)) + PULSE_SPAN
    count = k_last - k_first
    bits = rng.integers(0, 2, size=(count, 2))
    symbols = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
    centres = (np.arange(k_first, k_last) + timing) * spacing

    n = np.arange(first, last)
    signal = np.zeros(len(n), dtype=complex)
    peak = rrc(np.zeros(1))[0]
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        nearest = np.floor(n / spacing - timing).astype(int) + offset
        index = nearest - k_first
        where = (index >= 0) & (index < count)
        distance = (n[where] - centres[index[where]]) / spacing
        signal[where] += symbols[index[where]] * rrc(distance) / peak
    signal *= amplitude

    if es_n0_db is not None:
        power = 2 * (amplitude / peak) ** 2
        noise_var = power * spacing / 10 ** (es_n0_db / 10)
        scale = np.sqrt(noise_var / 2)
        signal += scale * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))

    signal *= np.exp(1j * (2 * np.pi * frequency / spacing * n + phase))
    return Carrier(symbols, centres, signal, first)


def analyse(carrier, first_frame, frames, taps):
    """Channelizer frames first_frame .. first_frame+frames-1.

    Each branch sequence runs through the inverse of its synthesis branch and
    an 8-point DFT, so the model's synthesis bank rebuilds frame g as carrier
    samples 8g ... 8g+7.
    """
    inverses = inverse_branches(taps)
    first, last = carrier_span(first_frame, frames, taps)
    offset = first - carrier.start
    if offset < 0 or last - carrier.start > len(carrier.samples):
        raise ValueError("carrier too short for the channelizer")
    block = carrier.samples[offset:offset + last - first].reshape(-1, SUBCHANNELS)
    branch = np.zeros((frames, SUBCHANNELS), dtype=complex)
    for p in range(SUBCHANNELS):
        branch[:, p] = np.convolve(block[:, p], inverses[p], mode="valid")
    return np.fft.fft(branch, axis=1) / SUBCHANNELS


def carrier_span(first_frame, frames, taps):
    """Carrier samples that analyse() reads for these frames."""
    first = 8 * (first_frame - INVERSE_TAPS + 1 + bank_delay(taps))
    return first, first + 8 * (frames + INVERSE_TAPS - 1)


def quantize(x):
    """8-bit I and Q parts, and the number of values clipped."""
    parts = [np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64)]
    clipped = sum(int(np.count_nonzero((part < -128) | (part > 127))) for part in parts)
    return [np.clip(part, -128, 127) for part in parts], clipped


def tagged_words(x_i, x_q, offsets, frames, first_row=0):
    """Input frames 0 .. frames-1, where subchannel s of input frame f holds row first_row + f + d(s)."""
    words = []
    for f in range(frames):
        for phase in range(SUBCHANNELS // 2):
            lanes = []
            for s in (2 * phase, 2 * phase + 1):
                row = first_row + f + offsets[s]
                lanes.append(((int(x_q[row, s]) & 0xFF) << 8) | (int(x_i[row, s]) & 0xFF))
            data = (lanes[1] << 16) | lanes[0]
            words.append((1 << 38) | ((2 * phase + 1) << 35) | ((2 * phase) << 32) | data)
    return words


@dataclass
class Stimulus:
    rows_i: np.ndarray     # channelizer frames from -lead on, 8-bit parts
    rows_q: np.ndarray
    lead: int
    carrier: Carrier
    clipped: int
    peak: int

    def words(self, offsets, frames):
        """Input frames 0 .. frames-1 for a deskew buffer programmed with offsets.

        Output frame f then rebuilds carrier frame f - 1 - max d, so the model's
        sample n is carrier sample n - sample_shift(offsets).
        """
        return tagged_words(self.rows_i, self.rows_q, offsets, frames, self.lead - max(offsets))

    @staticmethod
    def sample_shift(offsets):
        return 8 * (1 + max(offsets))


def stimulus(rng, frames, taps, rate, amplitude, timing=0.0, frequency=0.0, phase=0.0,
             es_n0_db=None, lead=0):
    """Channelizer frames -lead .. frames-1 of one carrier.

    timing is the distance in symbols from carrier sample -MF_DELAY, where the
    first strobe of a deskew buffer fed by words() falls, to the next symbol
    centre.
    """
    first, last = carrier_span(-lead, frames + lead, taps)
    spacing = 2 / rate
    carrier = qpsk_carrier(rng, first, last, rate, amplitude, timing=timing - MF_DELAY / spacing,
                           frequency=frequency, phase=phase, es_n0_db=es_n0_db)
    rows = analyse(carrier, -lead, frames + lead, taps)
    (x_i, x_q), clipped = quantize(rows)
    peak = int(max(np.abs(x_i).max(), np.abs(x_q).max()))
    return Stimulus(x_i, x_q, lead, carrier, clipped, peak)
