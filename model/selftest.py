#!/usr/bin/env python3
"""Checks of the reference model against the function it implements."""

import sys
import traceback

import numpy as np

import coeffs
import conch_model
import gen_cases
import measure
import source

TAPS = gen_cases.BRANCH_TAPS


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def registers(offsets, rate=0.999):
    return conch_model.Registers(offsets=tuple(offsets), tr_period=gen_cases.period_word(rate),
                                 tr_gain=gen_cases.TR_GAIN, cr_gain=gen_cases.CR_GAIN)


def check_inverse_dft():
    rng = np.random.default_rng(1)
    x_i = rng.integers(-128, 128, size=(200, 8))
    x_q = rng.integers(-128, 128, size=(200, 8))
    y_i, y_q = conch_model.inverse_dft(x_i, x_q)

    # exact integer sum, one shift
    twiddle = [complex(round(256 * np.cos(2 * np.pi * k / 8)), round(256 * np.sin(2 * np.pi * k / 8)))
               for k in range(8)]
    for f in range(len(x_i)):
        for p in range(8):
            total = sum(complex(int(x_i[f, s]), int(x_q[f, s])) * twiddle[s * p % 8] for s in range(8))
            expect(int(total.real) >> 8 == y_i[f, p] and int(total.imag) >> 8 == y_q[f, p],
                   f"frame {f} branch {p}: exact sum differs")

    # floating point inverse DFT, within the twiddle rounding
    reference = np.fft.ifft(x_i + 1j * x_q, axis=1) * 8
    worst = np.max(np.abs(y_i + 1j * y_q - reference))
    expect(worst < 2, f"inverse DFT {worst:.2f} from numpy")
    expect(np.abs(y_i).max() <= 1448 and np.abs(y_q).max() <= 1448, "inverse DFT beyond 1448")


def check_branch_impulse():
    frames = 16
    x_i = np.zeros((frames, 8), dtype=np.int64)
    x_q = np.zeros((frames, 8), dtype=np.int64)
    x_i[3, :] = -16
    y_i, y_q = conch_model.inverse_dft(x_i, x_q)
    v = conch_model.branch_filters(y_i, TAPS)
    expected = np.zeros(8 * frames, dtype=np.int64)
    proto = coeffs.prototype(TAPS)
    for t in range(TAPS):
        expected[8 * (3 + t)] = -proto[8 * t]
    expect(np.array_equal(v, expected), "branch 0 impulse response is not its polyphase taps")
    expect(not conch_model.branch_filters(y_q, TAPS).any(), "quadrature branch not zero")


def check_symbols():
    rng = np.random.default_rng(2)
    frames = 2500
    offsets = (0, 1, 0, 1, 2, 0, 0, 1)
    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL, timing=0.1,
                           frequency=5e-5, lead=max(offsets))
    regs = registers(offsets)
    result = conch_model.run(stim.words(offsets, frames), regs, TAPS, frames)
    lock = measure.lock(measure.track(result, stim, offsets))
    expect(lock.settled is not None and lock.settled < 500, f"no lock: {lock}")
    expect(lock.errors == 0 and lock.slips == 0, f"{lock.errors} errors, {lock.slips} slips after lock")

    slots = result.slots
    expect(all(slot == conch_model.EMPTY_SLOT for slot in slots if not slot >> 16),
           "empty slot other than 16'h0080")
    expect(all(slot & 0xFF != 0x80 for slot in slots if slot >> 16), "a symbol with I = -128")
    window = slots[-8000:]
    count = sum(slot >> 16 for slot in window)
    expect(7990 <= count <= 7996, f"{count} symbols in 8000 cycles at 0.999")


def check_constant_latency():
    rng = np.random.default_rng(3)
    frames = 800
    settings = [(0, 0, 1, 1, 1, 1, 1, 1), (0,) * 8, (1, 1, 1, 1, 1, 1, 0, 0),
                (5, 9, 3, 12, 7, 4, 10, 6)]
    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL, timing=0.2,
                           es_n0_db=15, lead=12)
    streams = []
    for offsets in settings:
        regs = registers(offsets)
        result = conch_model.run(stim.words(offsets, frames), regs, TAPS, frames)
        stream = conch_model.output_stream(result, regs, TAPS, 0)
        # subchannel s of carrier frame 0 arrives in input frame max d - d(s), phase s/2
        arrival = max(4 * (max(offsets) - d) + s // 2 for s, d in enumerate(offsets))
        streams.append(stream[arrival + regs.latency:])
    length = min(len(stream) for stream in streams)
    expect(sum(word >> 16 for word in streams[0][:length]) > 3000, "too few symbols compared")
    for offsets, stream in zip(settings[1:], streams[1:]):
        expect(stream[:length] == streams[0][:length],
               f"offsets {offsets}: symbols not at the same latency as {settings[0]}")


def check_stale_words():
    rng = np.random.default_rng(4)
    frames = 400
    offsets = (0,) * 8
    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL)
    words = stim.words(offsets, frames)
    clean = conch_model.deskew(words, offsets, frames)
    expect(clean.first_valid == 1 and not clean.samples_i[0].any(), "frame 0 read before written")

    faulty = list(words)
    gen_cases.apply_fault(faulty, 4 * 300 + 1, "gap")
    gen_cases.apply_fault(faulty, 4 * 310 + 2, "swap")
    desk = conch_model.deskew(faulty, offsets, frames)
    expect(desk.gaps == [1201] and desk.bad_tags == [1242], "faults not seen")
    for frame, subchannels in ((301, (2, 3)), (311, (4, 5))):
        for s in range(8):
            source_frame = frame - 256 if s in subchannels else frame
            expect(desk.samples_i[frame, s] == clean.samples_i[source_frame, s]
                   and desk.samples_q[frame, s] == clean.samples_q[source_frame, s],
                   f"frame {frame} subchannel {s} not the stale word")

    early = list(words)
    gen_cases.apply_fault(early, 4 * 10, "gap")
    try:
        conch_model.deskew(early, offsets, frames)
    except conch_model.ModelError:
        return
    raise CheckFailed("a word never written was read")


def check_reset_memory():
    rng = np.random.default_rng(9)
    offsets = (0,) * 8
    first = source.stimulus(rng, 300, TAPS, 0.999, gen_cases.CARRIER_LEVEL)
    second = source.stimulus(rng, 40, TAPS, 0.999, gen_cases.CARRIER_LEVEL)
    before_words = first.words(offsets, 300)
    before = conch_model.deskew(before_words, offsets, 300)

    # a reset in phase 1 of frame 290 leaves the words around the cut unknown
    cut = 4 * 290 + 1
    memory = conch_model.reset_memory(conch_model.deskew(before_words[:cut], offsets, 291), cut)
    unknown = [(phase, frame) for phase in range(4) for frame in range(256) if memory[phase][frame] is None]
    expect(unknown == [(0, 34), (1, 34), (2, 34), (3, 33)], f"unknown words {unknown}")

    # frame 0 after the reset misses its phase 2 pair, so frame 1 reads subchannels 4 and 5 from before it
    clean_words = second.words(offsets, 40)
    words = list(clean_words)
    gen_cases.apply_fault(words, 2, "gap")
    clean = conch_model.deskew(clean_words, offsets, 40)
    after = conch_model.deskew(words, offsets, 40, memory=memory)
    expect(after.gaps == [2] and after.valid[1], "gap after the reset not seen")
    for s in range(8):
        source_desk, frame = (before, 257) if s in (4, 5) else (clean, 1)
        expect(after.samples_i[1, s] == source_desk.samples_i[frame, s]
               and after.samples_q[1, s] == source_desk.samples_q[frame, s],
               f"frame 1 subchannel {s} not the word kept through the reset")
    expect(np.array_equal(after.samples_i[2:], clean.samples_i[2:]), "frames after the stale one differ")
    expect(memory[2][0] is not None and after.memory[2][0] == memory[2][0], "word at address 0 overwritten")

    # without the kept words the same read is refused
    try:
        conch_model.deskew(words, offsets, 40)
    except conch_model.ModelError:
        pass
    else:
        raise CheckFailed("a word not written since the reset was read without the kept memory")

    # a valid frame that reads a word near the cut is refused as well
    late = list(clean_words)
    gen_cases.apply_fault(late, 4 * 33 + 3, "gap")
    try:
        conch_model.deskew(late, offsets, 40, memory=memory)
    except conch_model.ModelError:
        return
    raise CheckFailed("a word written at the cut of the reset was read as known")


def check_clamp():
    rng = np.random.default_rng(5)
    frames = 1500
    offsets = (0,) * 8
    stim = source.stimulus(rng, frames, TAPS, 1.0005, gen_cases.CARRIER_LEVEL, es_n0_db=15)
    regs = registers(offsets)
    result = conch_model.run(stim.words(offsets, frames), regs, TAPS, frames)
    trace = result.trace
    expect(trace.clamp_cycles > 0, "period word never reached its clamp")
    expect(min(trace.excess) == 0, "period word below zero or never zero")
    expect(min(trace.integrator) > -regs.tr_period - (1 << 16), "integrator wound up past the clamp")


def check_pause_frames():
    rng = np.random.default_rng(6)
    frames = 400
    offsets = (0, 1, 0, 2, 1, 0, 0, 1)
    raised = (0, 1, 0, 2, 1, 0, 150, 1)
    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL, lead=max(offsets))
    words = stim.words(offsets, frames)
    steady = conch_model.deskew(words, offsets, frames)
    paused = conch_model.deskew(words, offsets, frames, [(60, raised)])
    expected = [3 <= f < 60 or f >= 151 for f in range(frames)]
    expect(list(paused.valid) == expected, "valid frames around a raised offset")

    # after the pause subchannel 6 comes from 150 frames further back
    late = conch_model.deskew(words, raised, frames)
    for f in (3, 59, 151, 399):
        source_desk = steady if f < 60 else late
        expect(np.array_equal(paused.samples_i[f], source_desk.samples_i[f])
               and np.array_equal(paused.samples_q[f], source_desk.samples_q[f]),
               f"frame {f} not read with its working offsets")

    # a write of the same values changes nothing
    regs = registers(offsets)
    plain = conch_model.run(words, regs, TAPS, frames)
    same = conch_model.run(words, regs, TAPS, frames, [(60, offsets)])
    expect(plain.slots == same.slots, "a write of unchanged offsets moved the output")


def check_pause_open_loops():
    rng = np.random.default_rng(8)
    frames = 300
    offsets = (0,) * 8
    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL, timing=0.2)
    regs = registers(offsets)
    regs.ctrl = 3
    result = conch_model.run(stim.words(offsets, frames), regs, TAPS, frames)
    basis_i = conch_model.farrow_basis(result.filtered_i)
    basis_q = conch_model.farrow_basis(result.filtered_q)

    # With both loops open the loops move only on strobes, so a pause after pair 400 only
    # delays every symbol from that pair on. Its step waits for the first pair after the pause.
    pairs = result.pair_cycles
    gap = 37
    cut = 400
    moved = pairs[:cut + 1] + [cycle + gap for cycle in pairs[cut + 1:]]
    end = 4 * frames - 2
    steady, steady_trace = conch_model.recover(basis_i, basis_q, pairs, end, regs)
    paused, paused_trace = conch_model.recover(basis_i, basis_q, moved, end + gap, regs)
    expect(steady_trace.strobe_pairs[:200] == paused_trace.strobe_pairs[:200], "strobes before the pause")
    symbols = [slot for slot in steady if slot >> 16]
    expect([slot for slot in paused if slot >> 16] == symbols, "a pause changed the symbols")
    expect(len(symbols) > 1000, "too few symbols compared")
    start = pairs[0]
    for before, after in zip(steady_trace.strobe_cycles, paused_trace.strobe_cycles):
        delay = 0 if before < start + cut else gap
        expect(after == before + delay, f"symbol of cycle {before} left in cycle {after}")

    # with the loops closed the same pause must change the symbols that follow it
    regs.ctrl = 0
    steady, _ = conch_model.recover(basis_i, basis_q, pairs, end, regs)
    paused, _ = conch_model.recover(basis_i, basis_q, moved, end + gap, regs)
    expect([slot for slot in paused if slot >> 16] != [slot for slot in steady if slot >> 16],
           "closed loops ignored a pause")


CHECKS = [check_inverse_dft, check_branch_impulse, check_symbols, check_constant_latency,
          check_stale_words, check_reset_memory, check_clamp, check_pause_frames, check_pause_open_loops]


def main():
    failed = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            check()
            print(f"ok    {name}")
        except CheckFailed as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}: exception")
            traceback.print_exc()
    print("selftest " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
