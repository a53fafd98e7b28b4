============================================================
Mend figures 1: release 1.4's lock and acquisition figures
============================================================

Release 1.4's plan and interface take their eight-tap lock figures and
their acquisition figures from random draws of the reference model. This
record gives the runs that made them, all on this machine on 2026-12-24,
with the model scripts of ``eco/mend/02-model.patch`` at be5dbbc applied by
``make mend_src`` and run from ``build/mend/src``. The full outputs are in
``excerpts/mend-figures-1.txt``.

What the draws replace
======================

The figures before be5dbbc came from the bench's seven carrier cases at
eight taps, and from a draw of 900 carriers at four taps and 300 at eight
with ``CR_FREQ`` at 0 and the first strobe drawn over one symbol. RTL runs
with a carrier generator outside the model showed both false: with eight
taps 0x0A8 fell at 13 dB on 3 of 11 carriers, and at four taps three
carriers 296 to 330 LSB from ``CR_FREQ`` were never acquired in 12,000
cycles, with CR_INTEG wandering between about 940 and 2,100, while others
took up to 4,100 cycles. Those runs' subchannels rebuilt the carrier
averaged over each two adjacent samples, not the carrier that the
documents state (see RTL runs with the stated carrier below).

A probe of the model outside the scripts ran those three carriers with the
first strobe at 100 points from 0.40 to 0.60 symbol. Each failed in the
same way at one to three points within 0.03 symbol of halfway between two
symbols (0.486 to 0.528), and was acquired at every other point: the timing
loop starts at its unstable point, and meanwhile the carrier loop runs off
to a false lock and stays there, with CR_INTEG between about 1,400 and
2,230 in magnitude over the second half of the run. The old
draw had met no such carrier. The new acquisition draw therefore puts half
of its first strobes within 0.05 symbol of halfway, and the sweep covers
0.44 to 0.56 in steps of 0.002.

Lock
====

``python3 model/lock_threshold.py --taps 8 --jobs 5`` and ``--draw --jobs
5``, about 7 minutes each: 200 carriers at each Es/N0, 40,000 cycles each,
A >> 6 and falls from cycle 10,000. The columns are Es/N0, the level in LSB
RMS with the noise, the carriers locked, their A >> 6, the smallest unlocked
A >> 6, and the carriers that fall (and their falls) at 168 and at 200:

.. code-block:: none

   8 taps:
     15 dB 24.2  200   65 ... 132  268    0 (0)    0 (0); not settled: 0 locked, 1 away (1 pulled in); largest at seed 95147 (r 0.9805, timing 0.97)
     14 dB 24.4  200   69 ... 142  261    0 (0)    0 (0); not settled: 0 locked, 1 away (1 pulled in); largest at seed 94043 (r 0.9740, timing 0.85)
     13 dB 24.7  200   82 ... 159  262    0 (0)    0 (0); not settled: 0 locked, 3 away (3 pulled in); largest at seed 93047 (r 0.9781, timing 0.42)
     12 dB 25.0  200   87 ... 184  261   46 (94)    0 (0); not settled: 0 locked, 2 away (2 pulled in); largest at seed 92032 (r 0.9779, timing 0.44)
     11 dB 25.3  200  100 ... 204  256  200 (16268)    1 (3); not settled: 0 locked, 5 away (5 pulled in); largest at seed 91054 (r 0.9944, timing 0.07)
     10 dB 25.8  200  110 ... 225  256  200 (143138)  197 (1510); not settled: 0 locked, 5 away (5 pulled in); largest at seed 90174 (r 0.9780, timing 0.17)
   LOCK_THR 168 gives no fall down to 13 dB, where it lies 6% above the largest locked A >> 6, 159; the smallest unlocked A >> 6 over every row, 256, lies 52% above it
   LOCK_THR 200 gives no fall down to 12 dB, where it lies 9% above the largest locked A >> 6, 184; the smallest unlocked A >> 6 over every row, 256, lies 28% above it
   4 taps:
     15 dB 24.2  200   54 ... 109  230    0 (0)    0 (0); not settled: 0 locked, 2 away (2 pulled in); largest at seed 85086 (r 0.9936, timing 0.59)
     14 dB 24.4  200   61 ... 125  230    0 (0)    0 (0); not settled: 0 locked, 0 away (0 pulled in); largest at seed 84117 (r 0.9754, timing 0.08)
     13 dB 24.6  200   67 ... 136  227    0 (0)    0 (0); not settled: 0 locked, 0 away (0 pulled in); largest at seed 83169 (r 0.9860, timing 0.24)
     12 dB 24.9  200   77 ... 152  225    0 (0)    0 (0); not settled: 0 locked, 2 away (2 pulled in); largest at seed 82059 (r 0.9814, timing 0.40)
     11 dB 25.3  200   83 ... 170  227    4 (4)    0 (0); not settled: 0 locked, 1 away (1 pulled in); largest at seed 81197 (r 0.9734, timing 0.65)
     10 dB 25.7  199   99 ... 192  219  199 (2911)    0 (0); not settled: 1 locked, 5 away (5 pulled in); largest at seed 80142 (r 0.9913, timing 0.11)
   LOCK_THR 168 gives no fall down to 12 dB, where it lies 11% above the largest locked A >> 6, 152; the smallest unlocked A >> 6 over every row, 219, lies 30% above it
   LOCK_THR 200 gives no fall down to 10 dB, where it lies 4% above the largest locked A >> 6, 192; the smallest unlocked A >> 6 over every row, 219, lies 9% above it

With eight taps 0x0A8 shows no fall down to 13 dB, but there it lies only
6% above the largest locked A >> 6. The RTL runs above gave locked A >> 6
up to 179 at 13 dB with eight taps and 153 with four, about 12% above this
draw's 159 and 136; that difference came from their averaged carrier. The
documents claim 14 dB for 0x0A8, where the draw leaves 18%, and 12 dB for
0x0C8, with 9%.

Acquisition
===========

``python3 model/acquisition.py --jobs 8 --rows FILE``, 849 s, and
``--sweep --jobs 6``, 1,056 s, in part:

.. code-block:: none

   4000 carriers, 8000 runs of 40,000 cycles in 849 s with 8 jobs
   clean runs and noisy ones from 13 or 14 dB: 7280, of which 0 have CR_LOCK fall after its first 2,000-cycle hold
   runs with LOW set: 0 of 8000; CR_LOCK comes after the decisions in 7895 of 7895 acquired runs
   runs not acquired: 105; CR_LOCK reads 1 in at most 0.0% of their cycles from 4,000; CR_INTEG at the end -1989 ... +2083

   4 taps: within 256 LSB of CR_FREQ (0.0039 turn per symbol) every one of 2188 runs acquired, within 2,975 model cycles of frame 0 (2,998 edges from c0; seed 4177, noisy, error -100, timing 0.498)
     error 0 to 128 LSB, timing drawn over the symbol: 0 of 542 runs not acquired (0.0%), the others within 2,318 model cycles
     error 0 to 128 LSB, first strobe within 0.05 symbol of halfway: 0 of 494 runs not acquired (0.0%), the others within 2,975 model cycles
     error 129 to 256 LSB, timing drawn over the symbol: 0 of 572 runs not acquired (0.0%), the others within 1,779 model cycles
     error 129 to 256 LSB, first strobe within 0.05 symbol of halfway: 0 of 580 runs not acquired (0.0%), the others within 2,317 model cycles
     error 257 to 384 LSB, timing drawn over the symbol: 1 of 526 runs not acquired (0.2%), the others within 1,910 model cycles
     error 257 to 384 LSB, first strobe within 0.05 symbol of halfway: 2 of 534 runs not acquired (0.4%), the others within 2,674 model cycles
     error 385 to 576 LSB, timing drawn over the symbol: 13 of 760 runs not acquired (1.7%), the others within 2,397 model cycles
     error 385 to 576 LSB, first strobe within 0.05 symbol of halfway: 52 of 792 runs not acquired (6.6%), the others within 2,947 model cycles
   8 taps: within 256 LSB of CR_FREQ (0.0039 turn per symbol) every one of 1436 runs acquired, within 2,335 model cycles of frame 0 (2,358 edges from c0; seed 61165, noisy, error +223, timing 0.502)
     error 0 to 128 LSB, timing drawn over the symbol: 0 of 336 runs not acquired (0.0%), the others within 1,486 model cycles
     error 0 to 128 LSB, first strobe within 0.05 symbol of halfway: 0 of 374 runs not acquired (0.0%), the others within 2,191 model cycles
     error 129 to 256 LSB, timing drawn over the symbol: 0 of 350 runs not acquired (0.0%), the others within 1,661 model cycles
     error 129 to 256 LSB, first strobe within 0.05 symbol of halfway: 0 of 376 runs not acquired (0.0%), the others within 2,335 model cycles
     error 257 to 384 LSB, timing drawn over the symbol: 0 of 406 runs not acquired (0.0%), the others within 2,292 model cycles
     error 257 to 384 LSB, first strobe within 0.05 symbol of halfway: 1 of 292 runs not acquired (0.3%), the others within 1,985 model cycles
     error 385 to 576 LSB, timing drawn over the symbol: 9 of 508 runs not acquired (1.8%), the others within 1,664 model cycles
     error 385 to 576 LSB, first strobe within 0.05 symbol of halfway: 27 of 558 runs not acquired (4.8%), the others within 2,888 model cycles

.. code-block:: none

   24400 sweep runs in 1056 s with 6 jobs
   sweep, 4 taps, pulse peak 51.57: 200 clean carriers, each at first-strobe timings 0.44 to 0.56 symbol in steps of 0.002, runs of 12,000 cycles
     error 0 to 128 LSB  : 42 carriers, 0 not acquired at some timing (0 of 2562 runs); acquired runs within 2,407 model cycles (2,430 edges from c0)
     error 129 to 256 LSB: 41 carriers, 3 not acquired at some timing (3 of 2501 runs); acquired runs within 2,482 model cycles (2,505 edges from c0); smallest error not acquired +203 LSB, timings 0.496 to 0.530, at most 1 grid points of one carrier
     error 257 to 384 LSB: 52 carriers, 5 not acquired at some timing (12 of 3172 runs); acquired runs within 2,760 model cycles (2,783 edges from c0); smallest error not acquired +274 LSB, timings 0.446 to 0.546, at most 4 grid points of one carrier
     error 385 to 576 LSB: 65 carriers, 44 not acquired at some timing (247 of 3965 runs); acquired runs within 3,186 model cycles (3,209 edges from c0); smallest error not acquired -388 LSB, timings 0.440 to 0.560, at most 19 grid points of one carrier
     runs not acquired: CR_LOCK in at most 0.0% of the cycles from 4,000; CR_INTEG at the end -1941 ... +1893
   sweep, 8 taps, pulse peak 59.92: 200 clean carriers, each at first-strobe timings 0.44 to 0.56 symbol in steps of 0.002, runs of 12,000 cycles
     error 0 to 128 LSB  : 46 carriers, 0 not acquired at some timing (0 of 2806 runs); acquired runs within 1,948 model cycles (1,971 edges from c0)
     error 129 to 256 LSB: 51 carriers, 0 not acquired at some timing (0 of 3111 runs); acquired runs within 2,316 model cycles (2,339 edges from c0)
     error 257 to 384 LSB: 36 carriers, 2 not acquired at some timing (3 of 2196 runs); acquired runs within 2,148 model cycles (2,171 edges from c0); smallest error not acquired +305 LSB, timings 0.480 to 0.500, at most 2 grid points of one carrier
     error 385 to 576 LSB: 67 carriers, 42 not acquired at some timing (274 of 4087 runs); acquired runs within 2,646 model cycles (2,669 edges from c0); smallest error not acquired -386 LSB, timings 0.440 to 0.560, at most 26 grid points of one carrier
     runs not acquired: CR_LOCK in at most 0.0% of the cycles from 4,000; CR_INTEG at the end -1935 ... +1848

The draw acquired every run within 256 LSB at four taps, but the sweep
found three carriers from 203 LSB that fail at one timing each, so the
documents give 128 LSB at four taps, within 2,975 cycles (the draw's
longest there), and 256 LSB at eight, within 2,335 cycles. The
integration notes advise a clear at frame 0 + 4,500 cycles, half as much
again, and say that the times bound the model's runs rather than every
carrier.

RTL runs with the stated carrier
================================

These RTL runs were made with a carrier generator outside the repository;
the generator is not committed and the runs were not repeated for this
record. Their carrier is the one the documents state: QPSK with
root-raised-cosine pulses (roll-off 0.35) summed at the synthesis bank's
half-sample position, subchannels from the least-squares inverse of the
bank at 23.5 LSB RMS over the eight subchannels before the noise, noise
white over the carrier's sample rate at Es/N0 per symbol, an offset within
0.005 turn per symbol, any timing and phase, the reset gains, and
TR_PERIOD and CR_FREQ set for the carrier. A >> 6 is taken from 14,000 to
34,000 cycles after the start. The largest locked A >> 6:

.. code-block:: none

   Es/N0 taps carriers  RTL  model draw (Lock above)
   15 dB   8       65   122  132
   14 dB   8       94   140  142
   13 dB   8       65   158  159
   12 dB   8       72   174  184
   15 dB   4       46   109  109
   14 dB   4       53   118  125
   13 dB   4       39   133  136
   12 dB   4       58   155  152
   11 dB   4       45   164  170
   10 dB   4       55   188  192

CR_LOCK did not fall on a locked carrier at the documents' thresholds
(0x0A8 from 13 dB at four taps and 14 dB at eight, 0x0C8 or the level rule
at 11 and 12 dB and 0x0C8 or 8 x R at 10 dB at four taps, 0x0C8 at 12 and
13 dB at eight).

For acquisition, 720 carriers at each tap count, clean or at 12 to 20 dB,
half with the first strobe within 0.05 symbol of halfway and half with the
CR_FREQ error beyond the stated pull-in up to 576 LSB, had CR_UNLOCK
cleared at frame 0 + 4,500 cycles. Every carrier within 128 LSB (four taps)
or 256 LSB (eight) was acquired; from 13 dB (four taps) and 14 dB (eight)
each read CR_LOCK 1 at every read after the clear with CR_UNLOCK clear. The
latest last read CR_LOCK 0 3,330 clk_core cycles after the edge that
captured frame 0 (four taps, r 0.9980, offset 0.00200 turn per symbol,
CR_FREQ error +28 LSB, 13 dB, first strobe 0.464 symbol after a symbol
centre); every other one by 2,114 cycles at four taps and 1,994 at eight.
The carriers not acquired had errors of 422 to 568 LSB and read CR_LOCK 0
at every read after the clear.

The earlier RTL runs (What the draws replace) filtered the carrier and its
noise by (1 + z^-1) / 2, about 3 dB down at half the symbol rate, which
adds intersymbol interference. A model probe outside the scripts, run on
2026-12-24, ran the lock draw's first 40 carriers at 13 dB with the stated
carrier and with that averaging: the mean of their largest locked A >> 6
rose from 147.7 to 162.2 with eight taps and from 125.8 to 138.6 with
four, about 10%, all 40 locked each time. The probe, run from
``build/mend/src/model`` as ``PYTHONPATH=. python3 probe.py stated|averaged
13 8|4``, about 10 s each:

.. code-block:: python

   import sys
   import numpy as np
   from multiprocessing import Pool
   import source, lock_threshold, acquisition
   averaged, es_n0_db, taps = sys.argv[1] == "averaged", float(sys.argv[2]), int(sys.argv[3])
   stated = source.qpsk_carrier
   def two_sample_mean(*args, **kwargs):
       carrier = stated(*args, **kwargs)
       samples = carrier.samples.copy()
       samples[1:] = (carrier.samples[1:] + carrier.samples[:-1]) / 2
       return source.Carrier(carrier.symbols, carrier.centres, samples, carrier.start)
   if averaged:
       source.qpsk_carrier = two_sample_mean
   lock_threshold.use_taps(taps)
   peak = acquisition.pulse_peak(taps)
   jobs = [(lock_threshold.draw_carrier(taps, es_n0_db, index), peak) for index in range(40)]
   with Pool(8) as pool:
       rows = pool.map(lock_threshold.draw_run, jobs, chunksize=1)
   highs = [row["locked"]["high"] for row in rows if row["locked"]]
   print(sys.argv[1:], len(highs), "locked, mean of largest A >> 6", round(float(np.mean(highs)), 1))

Trials before these runs
========================

Three earlier runs of the same draws were set aside, each for a fault in
the script's measure rather than the design, and fixed before the runs
above:

- The first lock draws counted A >> 6 and falls from 1,000 cycles after the
  decisions first hold. At 12 dB and below the noise rule let the decisions
  "hold" during acquisition, so the window took in A's fall from its reset
  value: 8 taps showed falls at 14 dB (4 carriers) and 4 taps at 15 dB (1).
  The window now starts at cycle 10,000.
- The same draws took an away run as unlocked when its decisions did not
  hold, but a slowly rotating carrier gives a last run of one rotation, and
  pulled-in carriers at 11 and 10 dB broke the rule with noise errors, so
  the unlocked floor read 67 to 110. An away run now counts as pulled in
  when its carrier integrator ends within 256 LSB of taking the 1,024 LSB
  out.
- The first acquisition draw forgave a wrong decision only with no other
  within 200 strobes, and then only with full windows at the end of the
  run, so two noise errors late in a 12 dB run made it look acquired at
  19,962 and 39,972 cycles. The rule is now a share of 90% over 101 strobes,
  normalised at the ends, and a noisy run below 13 or 14 dB counts from its
  first 2,000-cycle hold of CR_LOCK.

What was not run
================

No RTL simulation was run for these figures: they are the model's, and the
model's agreement with the RTL rests on the bench and the loop test, which
compare every slot on their own cases. The lock draw's level convention
(23.5 LSB RMS before the noise) and its rates, frequencies and timing are
those of the documents. The RTL runs with the stated carrier above agree
with them.
