"""Symbol timing, decisions and lock figures of a model run against its source."""

from dataclasses import dataclass

import numpy as np

import conch_model
import source


@dataclass
class Track:
    symbol: np.ndarray        # index of the nearest transmitted symbol, per strobe
    timing_error: np.ndarray  # strobe minus symbol centre, in symbols
    rotation: np.ndarray      # decision over transmitted symbol, in quarter turns
    soft_i: np.ndarray
    soft_q: np.ndarray


def track(result, stim, offsets):
    spacing = stim.carrier.centres[1] - stim.carrier.centres[0]
    centres = stim.carrier.centres + stim.sample_shift(offsets) + source.MF_DELAY
    pairs = np.array(result.trace.strobe_pairs)
    position = 2 * pairs + np.array(result.trace.strobe_phase) / conch_model.ONE
    k = np.clip(np.searchsorted(centres, position), 1, len(centres) - 1)
    k = np.where(np.abs(centres[k - 1] - position) < np.abs(centres[k] - position), k - 1, k)
    words = [result.slots[m] for m in result.trace.strobe_cycles]
    soft_i = np.array([conch_model.signed(w, 8) for w in words])
    soft_q = np.array([conch_model.signed(w >> 8, 8) for w in words])
    decision = np.where(soft_i < 0, -1, 1) + 1j * np.where(soft_q < 0, -1, 1)
    rotation = np.round(np.angle(decision / stim.carrier.symbols[k]) / (np.pi / 2)).astype(int) % 4
    return Track(k, (position - centres[k]) / spacing, rotation, soft_i, soft_q)


@dataclass
class Lock:
    acquired: int | None      # strobes until the timing error first stays within 0.12 symbol
    settled: int | None       # strobes until the decisions first keep one rotation
    errors: int               # symbol errors from settling on, carrier slips included
    slips: int                # symbols lost or repeated from settling on
    timing_mean: float
    timing_rms: float
    soft_mean: float


def first_run(flags, length):
    """Index of the first run of length true flags, or None."""
    count = np.convolve(flags.astype(int), np.ones(length, dtype=int), "valid")
    hits = np.nonzero(count == length)[0]
    return int(hits[0]) if len(hits) else None


def lock(tr, window=200):
    acquired = first_run(np.abs(tr.timing_error) < 0.12, window)
    if acquired is None:
        return Lock(None, None, -1, -1, 0.0, 0.0, 0.0)
    tail = tr.rotation[acquired:]
    start = first_run(tail[1:] == tail[:-1], window)
    if start is None:
        return Lock(acquired, None, -1, -1, 0.0, 0.0, 0.0)
    settled = acquired + start
    main = tr.rotation[settled]
    errors = int(np.count_nonzero(tr.rotation[settled:] != main))
    slips = int(np.count_nonzero(np.diff(tr.symbol[settled:]) != 1))
    timing = tr.timing_error[settled:]
    soft = np.abs(np.concatenate((tr.soft_i[settled:], tr.soft_q[settled:]))).mean()
    return Lock(acquired, settled, errors, slips, float(timing.mean()), float(timing.std()), float(soft))
