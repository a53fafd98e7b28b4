=================================
Mend tests 1: release 1.4's tests
=================================

Release 1.4 mends two faults of the timing loop and two of the register
bridge (``eco/mend``, commit b496b62). Each fault has a test that fails on
release 1.2's sources and passes on the mended ones. This record gives the
runs that showed it, all on this machine on 2026-12-24, with the mended
sources from ``make mend_src``.

Timing loop
===========

``tests/loop/run.sh`` drives clean QPSK carriers into the RTL from frame 0
and judges the symbol bus itself: the count of symbols in the last window
against those sent, every decision against the sent symbol under one QPSK
rotation, slips and off-centre symbols, and at 0.999 symbol per cycle
TR_CLAMP, cleared through the register port at E0 + 24,000 and read at
E0 + 36,000. It also compares every slot with the reference model. Carrier
A runs at 0.999 symbol per cycle (CR_FREQ 131, TR_PERIOD 2099), A2 is A
with the centres 2.0 samples in, and B runs at 0.9841 (CR_FREQ 17, phase
0.752 turn, centres at 3.9 samples). Each runs at 23.5 and 11.7 LSB RMS
(``ahalf``, ``bhalf``), at four and eight taps, and at TR_GAIN 0x00A2 and
0x0084, 20 cases in 46 s with two jobs.

================================ =========================================== ====================
Case                             1.2's sources                               1.4
================================ =========================================== ====================
A and A2, 0x00A2, 4 and 8 taps   FAIL, TR_CLAMP set again (LOW in 210 to 220 PASS
                                 cycles of the last 12,000 at four taps, 889
                                 to 892 at eight)
``ahalf``, 4 taps, 0x00A2        FAIL, 11,998 symbols against 11,987 to      PASS
                                 11,989, 29% of decisions agree
``bhalf``, 4 taps, 0x00A2        FAIL, 2,967 symbols against 2,952,          PASS
                                 integrator -10,730 and falling, 31% agree
the other 14 cases               FAIL, differ from the mended model only     PASS
================================ =========================================== ====================

.. code-block:: none

   PASS a_taps8_gain00a2: symbols 11988 (sent 11987 to 11989); decisions 11988 agree, ...
        TR_CLAMP 0 (read E0+36003 to E0+36026); model: 36000 slots equal; integrator -48, ...
   PASS bhalf_taps4_gain00a2: symbols 2952 (sent 2952); decisions 2952 agree, ...
   loop tests: 0 failed

Two figures of the faults as they were found were not reproduced with
the model's test carrier at 23.5 LSB RMS. At eight taps carrier A loses no
symbol on 1.2's sources, and carrier B acquires normally for every centre offset over a
full symbol. Only TR_CLAMP shows the first fault there, and the second
shows at 11.7 LSB RMS, which is why ``ahalf`` and ``bhalf`` were added. The
loss of symbols at 0.999 is therefore seen only at half the level.

The model's self-test gained checks of the rounding, of the plan's loop
equations cycle by cycle, of the carrier of the first fault at four and
eight taps, and of the integrator's bias on the carrier of the second.
Reverting each of the three rules in a copy of the model fails it.

Sign-off's bench carries two outcome tests of the loop at four taps as
well, attached to the ``ceiling`` and ``resets`` runs. ``guard_clear``
plays carrier A for 36,000 cycles, clears TR_CLAMP through the register
port near E0 + 24,000 and reads it near E0 + 36,000, and counts the
symbols of output words 24,000 to 35,999. ``integrator_walk`` plays
``bhalf`` for 24,000 cycles and checks the count in the last 3,000 and
every decision against the sent ones under one rotation.

=================== ============================================ ============
Test                1.2's sources                                1.4
=================== ============================================ ============
``guard_clear``     FAIL, TR_CLAMP set again at E0 + 23,989      PASS
``integrator_walk`` FAIL, 2,967 symbols against 2,952, 783 of    PASS
                    2,952 decisions agree
=================== ============================================ ============

On 1.2's sources ``guard_clear``'s count still passes (11,988), so the
loss of symbols of the first fault is not covered at four taps.

Register bridge
===============

The bench (``tb/conch_demod_tb.sv``) gained ``early_drop``,
``reset_answer`` and ``reset_window``, attached to the ``config``,
``startup`` and ``late_start`` runs, so that it still has twelve runs.
``tests/bridge/run.sh`` synthesizes the bridge with its synchronizers to
sky130_fd_sc_hd cells and simulates it with Icarus, with 350 ps from clock
or reset to a flop's output, the clock pins of ``reg_ack`` and ``pending``
skewed against each other (answer trials), and ``idle``, ``pending`` and
four held access bits skewed three ways (split trials). ``rst_core_n``
falls in 20 ps steps across the edge in question.

=================================== ================================= ============
Test                                1.2's sources                     1.4
=================================== ================================= ============
``early_drop``                      FAIL, ``reg_ack`` high 39 cycles, PASS
                                    LOCK_THR still 0x0111
``reset_answer``, ``reset_window``  PASS                              PASS
gate level, 298 trials              FAIL, 44 trials                   PASS
=================================== ================================= ============

In zero-delay RTL the core reset clears the handshake before any flop
samples it, so ``reset_answer`` and ``reset_window`` pass on 1.2's sources
as well. They check the documented outcome, and the gate-level test is the
one that fails before the mend. There, 12 answer trials show the fault as
it was found (``reg_ack`` rises, the acknowledged CR_FREQ write is
made again and the LATENCY write is lost), and 32 split trials make an
access after the reset that mixes two writes. Mutant ``u_bridge.dropped``
stuck at 0, planted in a copy of the RTL, fails ``early_drop``.

.. code-block:: none

   $ build/mend/src/tests/bridge/run.sh build/mend/tests/bridge-base $PWD/rtl
   trials: 254 passed, 44 failed
   bridge tests: 44 failed
   $ build/mend/src/tests/bridge/run.sh build/mend/tests/bridge
   trials: 298 passed, 0 failed
   bridge tests: 0 failed

Sign-off's function checks
==========================

``signoff run signoff/conch_demod_mend.toml --only
lock,design,bench,coverage,mutants`` on the mended copy before the bench
tests were added passed every check, with mutant 7 (``u_bridge.dropped``
stuck at 0) among the survivors that the bars allow. Survivors 5 and 12 of
that draw are mutants 6 and 12 of the frozen draw, in ``branch_pair`` and
``gardner_detector``, which the mend does not change and which
``tests/mutants`` proves equivalent.

Not checked
===========

- The gate-level test uses functional cell models with one flop delay, no
  timing checks and no metastability, on the bridge alone, with seven
  flops skewed.
- No case drives the first fault's slip at 23.5 LSB RMS, and every carrier
  in the loop test is clean.
- The bench's three new register tests switch off its general monitors
  while they drive the port and check every edge themselves.
