"""Bit-exact reference model of the Conch-DEMOD datapath."""

from dataclasses import dataclass, field

import numpy as np

import coeffs

SUBCHANNELS = 8
FRAME_CYCLES = 4
DESKEW_WORDS = 256
OFFSET_LIMIT = 250
EMPTY_SLOT = 0x0080
BRANCH_SHIFT = 7

ONE = 1 << 20
TWO = 2 << 20
EXCESS_MAX = ONE - 1
THETA_MASK = (1 << 24) - 1

TWIDDLE_RE = np.array([round(256 * np.cos(2 * np.pi * k / 8)) for k in range(8)], dtype=np.int64)
TWIDDLE_IM = np.array([round(256 * np.sin(2 * np.pi * k / 8)) for k in range(8)], dtype=np.int64)


class ModelError(Exception):
    pass


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Registers:
    offsets: tuple = (0,) * SUBCHANNELS
    latency: int = 0x0100
    tr_period: int = 0x0833
    tr_gain: int = 0x0084
    cr_freq: int = 0
    cr_gain: int = 0x00A4
    ctrl: int = 0

    def writes(self):
        items = [(0x01, self.ctrl)]
        items += [(0x08 + s, offset) for s, offset in enumerate(self.offsets)]
        items += [(0x10, self.latency), (0x11, self.tr_period), (0x12, self.tr_gain),
                  (0x13, self.cr_freq & 0xFFFF), (0x14, self.cr_gain)]
        return items

    def working_offsets(self):
        return tuple(min(offset & 0xFF, OFFSET_LIMIT) for offset in self.offsets)

    def arrival_spread(self):
        """min over s of 4 d(s) - floor(s/2)."""
        return min(FRAME_CYCLES * d - s // 2 for s, d in enumerate(self.working_offsets()))

    def slot_edge(self, pair, taps):
        """Edge out(m) - c0 at which the slot of pair m leaves the block."""
        return pair + (self.latency & 0xFFF) - 4 - group_delay(taps) - self.arrival_spread()


def group_delay(taps):
    return 2 * taps + 4


# input words: bit 38 valid, bits 37:32 tags, bits 31:0 data
def input_word(valid, tag0, tag1, data):
    return (int(valid) << 38) | ((tag1 & 7) << 35) | ((tag0 & 7) << 32) | (data & 0xFFFFFFFF)


def good_tags(tag):
    tag0 = tag & 7
    tag1 = (tag >> 3) & 7
    return tag0 % 2 == 0 and tag1 == tag0 + 1


@dataclass
class DeskewResult:
    aligned_word: int
    first_valid: int
    samples_i: np.ndarray
    samples_q: np.ndarray
    bad_tags: list = field(default_factory=list)
    gaps: list = field(default_factory=list)
    valid: np.ndarray | None = None
    memory: list | None = None


def frame_offsets(offsets, changes, frames):
    """Working offsets of each output frame, with each change in force from its frame on."""
    working = []
    current = tuple(offsets)
    pending = sorted(changes)
    for f in range(frames):
        while pending and pending[0][0] <= f:
            current = tuple(min(d & 0xFF, OFFSET_LIMIT) for d in pending.pop(0)[1])
        working.append(current)
    return working


def deskew(words, offsets, frames, changes=(), memory=None):
    """Output frames 0 .. frames-1, with input past the last word taken as smp_valid low.

    A frame is valid once the frames completed since alignment (saturating at
    255) reach 1 + its largest working offset, so an offset raised in mid-run
    stops the frame stream until that many frames have been written. memory
    holds the macro words from before a core reset (see reset_memory), and
    None starts from macros that hold nothing readable.
    """
    aligned = None
    for index, word in enumerate(words):
        tag = (word >> 32) & 0x3F
        if (word >> 38) & 1 and good_tags(tag) and (tag & 7) >> 1 == 0:
            aligned = index
            break
    if aligned is None:
        raise ModelError("no frame alignment in the input")

    working = frame_offsets(offsets, changes, frames)
    valid = np.array([min(f, 255) >= 1 + max(working[f]) for f in range(frames)], dtype=bool)
    first_valid = int(np.argmax(valid)) if valid.any() else frames
    if memory is None:
        memory = [[None] * DESKEW_WORDS for _ in range(FRAME_CYCLES)]
    else:
        memory = [list(words_of_macro) for words_of_macro in memory]
    samples_i = np.zeros((frames, SUBCHANNELS), dtype=np.int64)
    samples_q = np.zeros((frames, SUBCHANNELS), dtype=np.int64)
    bad_tags = []
    gaps = []
    for f in range(frames):
        # reads of output frame f see every write of frames before f
        if valid[f]:
            for s in range(SUBCHANNELS):
                word = memory[s // 2][(f - 1 - working[f][s]) % DESKEW_WORDS]
                if word is None:
                    raise ModelError(f"frame {f} reads a deskew word never written or not known")
                lane = (word >> (16 * (s % 2))) & 0xFFFF
                samples_i[f, s] = signed(lane, 8)
                samples_q[f, s] = signed(lane >> 8, 8)

        for phase in range(FRAME_CYCLES):
            index = aligned + FRAME_CYCLES * f + phase
            if index >= len(words):
                continue
            word = words[index]
            tag = (word >> 32) & 0x3F
            if not (word >> 38) & 1:
                gaps.append(index)
            elif good_tags(tag) and (tag & 7) >> 1 == phase:
                memory[phase][f % DESKEW_WORDS] = word & 0xFFFFFFFF
            else:
                bad_tags.append(index)
    return DeskewResult(aligned, first_valid, samples_i, samples_q, bad_tags, gaps, valid, memory)


def reset_memory(desk, cut, margin=2):
    """Macro words left by a core reset after input word cut - 1 was written.

    The core reset clears the frame counter but not the macros, so the next
    alignment writes frame 0 at address 0 again and a pair missing from the
    first frames leaves a word from before the reset to be read. desk must
    come from the words before the cut. The words within margin of the cut
    may or may not have been written, so their entries become unknown, and a
    valid frame that reads one raises ModelError.
    """
    memory = [list(words_of_macro) for words_of_macro in desk.memory]
    for index in range(max(desk.aligned_word, cut - margin), cut + margin):
        frame, phase = divmod(index - desk.aligned_word, FRAME_CYCLES)
        memory[phase][frame % DESKEW_WORDS] = None
    return memory


def inverse_dft(x_i, x_q):
    index = np.outer(np.arange(SUBCHANNELS), np.arange(SUBCHANNELS)) % SUBCHANNELS
    w_re = TWIDDLE_RE[index]
    w_im = TWIDDLE_IM[index]
    y_i = (x_i @ w_re - x_q @ w_im) >> 8
    y_q = (x_i @ w_im + x_q @ w_re) >> 8
    return y_i, y_q


def branch_filters(y, taps):
    """Rebuilt carrier v[8f+p] from branch inputs y[f, p]."""
    proto = np.array(coeffs.prototype(taps), dtype=np.int64)
    frames = y.shape[0]
    total = np.zeros_like(y)
    for t in range(taps):
        delayed = np.zeros_like(y)
        delayed[t:] = y[:frames - t]
        total += proto[SUBCHANNELS * t:SUBCHANNELS * (t + 1)][None, :] * delayed
    rounding = 1 << (BRANCH_SHIFT - 1)
    return saturate_array((total + rounding) >> BRANCH_SHIFT, 12).reshape(-1)


def matched_filter(v):
    taps = np.array(coeffs.matched_filter(), dtype=np.int64)
    total = np.zeros_like(v)
    for k, coefficient in enumerate(taps):
        total[k:] += coefficient * v[:len(v) - k]
    return saturate_array((total + 512) >> 10, 12)


# basis terms of sample k are entry k + BASIS_LEAD, so the midpoint of the first pair can reach back
BASIS_LEAD = 4


def farrow_basis(u):
    padded = np.concatenate((np.zeros(BASIS_LEAD + 1, dtype=np.int64), u, [0, 0]))
    before, now, after, later = padded[:-3], padded[1:-2], padded[2:-1], padded[3:]
    b3 = -before + 3 * now - 3 * after + later
    b2 = 3 * before - 6 * now + 3 * after
    b1 = -2 * before - 3 * now + 6 * after - later
    b0 = 6 * now
    return [b.tolist() for b in (b3, b2, b1, b0)]


def interpolate(basis, k, mu):
    b3, b2, b1, b0 = basis
    k += BASIS_LEAD
    h2 = ((b3[k] * mu) >> 10) + b2[k]
    h1 = ((h2 * mu) >> 10) + b1[k]
    h0 = ((h1 * mu) >> 10) + b0[k]
    return saturate((h0 * 2731 + 8192) >> 14, 12)


def derotate(y_i, y_q, cos, sin):
    z_i = saturate((y_i * cos + y_q * sin + 512) >> 10, 12)
    z_q = saturate((y_q * cos - y_i * sin + 512) >> 10, 12)
    return z_i, z_q


def soft(value):
    return max(-127, min(127, (value + 4) >> 3))


@dataclass
class Trace:
    strobe_pairs: list = field(default_factory=list)   # pair that the on-time point starts from
    strobe_cycles: list = field(default_factory=list)  # cycle whose slot holds the symbol
    strobe_phase: list = field(default_factory=list)
    detector: list = field(default_factory=list)
    excess: list = field(default_factory=list)
    integrator: list = field(default_factory=list)
    carrier_integrator: list = field(default_factory=list)
    low: list = field(default_factory=list)

    @property
    def clamp_cycles(self):
        return sum(self.low)


def recover(basis_i, basis_q, pair_cycles, end_cycle, regs):
    """Timing and carrier recovery, one cycle a step, giving the slot words from the first valid pair on.

    pair_cycles holds the cycle of each valid pair, and the basis terms are
    indexed by valid samples. The NCO takes pair j in the cycle before pair
    j + 1 arrives, because its basis terms need two samples of the next pair.
    After a pause it therefore takes the last pair before the pause only once
    the stream resumes, while the loop filters run on in every cycle.
    """
    tr_kp = regs.tr_gain & 0xF
    tr_ki = (regs.tr_gain >> 4) & 0xF
    cr_kp = regs.cr_gain & 0xF
    cr_ki = (regs.cr_gain >> 4) & 0xF
    tr_open = regs.ctrl & 1
    cr_open = (regs.ctrl >> 1) & 1
    period = regs.tr_period & 0xFFFF
    frequency = signed(regs.cr_freq, 16) << 8
    cos_table, sin_table = coeffs.trig_table()

    # timing loop registers, settled since reset
    p = 0
    proportional = 0
    integ = 0
    excess = max(0, min(EXCESS_MAX, period))
    low = period < 0
    high = period > EXCESS_MAX
    detector = {}
    last_i = 0
    last_q = 0

    # carrier loop registers at reset
    theta = 0
    cos_reg = cos_table[0]
    sin_reg = sin_table[0]
    derotated = {}
    error = 0
    error_valid = False
    c_prop = 0
    c_integ = 0

    slots = []
    trace = Trace()
    step_at = {pair_cycles[j + 1] - 1: j for j in range(len(pair_cycles) - 1)}
    for m in range(pair_cycles[0], end_cycle):
        pair = step_at.get(m)
        strobe = pair is not None and p < TWO
        slot = EMPTY_SLOT
        if strobe:
            base = 2 * pair + (p >> 20)
            mu = (p >> 10) & 1023
            y_i = interpolate(basis_i, base, mu)
            y_q = interpolate(basis_q, base, mu)
            q = p - ONE - (excess >> 1)
            base = 2 * pair + (q >> 20)
            mu = (q >> 10) & 1023
            mid_i = interpolate(basis_i, base, mu)
            mid_q = interpolate(basis_q, base, mu)
            e = saturate((mid_i * (last_i - y_i) + mid_q * (last_q - y_q)) >> 4, 16)
            detector[m + 5] = e
            trace.detector.append(e)
            last_i, last_q = y_i, y_q

            z_i, z_q = derotate(y_i, y_q, cos_reg, sin_reg)
            derotated[m + 2] = (z_i, z_q)
            slot = (1 << 16) | ((soft(z_q) & 0xFF) << 8) | (soft(z_i) & 0xFF)
            trace.strobe_pairs.append(pair_cycles[pair])
            trace.strobe_cycles.append(m)
            trace.strobe_phase.append(p)
        slots.append(slot)

        # timing loop filter and period word
        e = detector.pop(m, None)
        if e is not None and not tr_open:
            next_prop = e >> tr_kp
            inc = e >> tr_ki
            if (low and inc < 0) or (high and inc > 0):
                next_integ = integ
            else:
                next_integ = saturate(integ + inc, 24)
        else:
            next_prop = 0
            next_integ = integ
        total = period + proportional + integ
        next_excess = max(0, min(EXCESS_MAX, total))
        next_low = total < 0
        next_high = total > EXCESS_MAX
        trace.low.append(low)

        # timing NCO, held in cycles without a step
        if pair is not None:
            p = p - TWO + (TWO + excess if strobe else 0)
        proportional, integ, excess, low, high = next_prop, next_integ, next_excess, next_low, next_high

        # carrier phase detector, loop filter and NCO
        z = derotated.pop(m, None)
        if z is not None:
            z_i, z_q = z
            next_error = (z_q if z_i >= 0 else -z_q) - (z_i if z_q >= 0 else -z_i)
        else:
            next_error = 0
        if error_valid and not cr_open:
            next_c_prop = (error << 12) >> cr_kp
            next_c_integ = saturate(c_integ + ((error << 12) >> cr_ki), 24)
        else:
            next_c_prop = 0
            next_c_integ = c_integ
        next_theta = (theta + c_prop + (frequency + c_integ if strobe else 0)) & THETA_MASK
        index = theta >> 16
        cos_reg, sin_reg = cos_table[index], sin_table[index]
        theta = next_theta
        error, error_valid = next_error, z is not None
        c_prop, c_integ = next_c_prop, next_c_integ

        trace.excess.append(excess)
        trace.integrator.append(integ)
        trace.carrier_integrator.append(c_integ)
    return slots, trace


@dataclass
class Result:
    aligned_word: int
    first_pair: int
    slots: list            # slot word of cycle m from frame 0, {valid, Q, I}, for m = 0 .. len-1
    trace: Trace
    deskew: DeskewResult
    carrier_i: np.ndarray  # rebuilt carrier v over the valid frames, two samples a valid pair
    carrier_q: np.ndarray
    filtered_i: np.ndarray  # matched filter output u over the valid pairs
    filtered_q: np.ndarray
    pair_cycles: list = field(default_factory=list)


def run(words, regs, taps, frames, changes=(), memory=None):
    """Run the chain over output frames 0 .. frames-1.

    changes lists (frame, offsets) for offsets written in mid-run, each in
    force from the first output frame that is read with it. Filters, loops
    and NCOs see only the valid frames, and the loop registers run on in the
    cycles between them. memory gives the deskew words kept through a core
    reset, when words starts after one.
    """
    offsets = regs.working_offsets()
    desk = deskew(words, offsets, frames, changes, memory)
    valid_frames = np.nonzero(desk.valid)[0]
    if not len(valid_frames):
        raise ModelError("no valid output frame")
    y_i, y_q = inverse_dft(desk.samples_i[valid_frames], desk.samples_q[valid_frames])
    v_i = branch_filters(y_i, taps)
    v_q = branch_filters(y_q, taps)
    u_i = matched_filter(v_i)
    u_q = matched_filter(v_q)
    pair_cycles = [FRAME_CYCLES * int(f) + j for f in valid_frames for j in range(FRAME_CYCLES)]
    first_pair = pair_cycles[0]
    end_pair = FRAME_CYCLES * frames - 2
    if first_pair >= end_pair:
        raise ModelError("no valid output frame")
    slots, trace = recover(farrow_basis(u_i), farrow_basis(u_q), pair_cycles, end_pair, regs)
    slots = [EMPTY_SLOT] * first_pair + slots
    return Result(desk.aligned_word, first_pair, slots, trace, desk, v_i, v_q, u_i, u_q, pair_cycles)


def output_stream(result, regs, taps, first_edge):
    """Output words launched by edges E0 + first_edge onwards, up to the last slot modelled."""
    start = result.aligned_word + regs.slot_edge(0, taps)
    if first_edge < start:
        return [EMPTY_SLOT] * (start - first_edge) + result.slots
    return result.slots[first_edge - start:]
