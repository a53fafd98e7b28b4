=========
Closing-7
=========

Closing-6 left 43 pins over the 0.5 ns slew limit at ss, and three nets held 16 of them through
both ECO rounds: the mux2i_4 ``u_synth._4649_``, already at its largest size, driving a nand2_1
91 um away (0.554 ns); the buf_12 wire buffer ``wire2267`` driving nine loads 420 um away
(0.543 ns); and the buf_4 ``u_timing.u_middle._284_``, which the 10 um bound sent back each time,
driving ten loads (0.557 ns). ``repair_design`` neither buffers a net whose driver cannot grow nor
one whose loads sit together behind a long wire. Two trials ran a third ECO round on closing-6's
final database, in folders of their own at 13 threads, with the working tree ahead of d9b0594.

ECO trials on closing-6
=======================

======================================== ========== ======= ========= ========== ======
Round on closing-6's final database      Setup ss   TNS ss  Hold ff   Electrical Kept
======================================== ========== ======= ========= ========== ======
closing-6 as routed                      +0.163 ns  0       +0.092 ns 43         --
7a: a second bound of 30 um, and one     -1.636 ns  -10.1   +0.087 ns 75         routed
buffer on each net near the limit
7b: the 10 um bound kept; one buffer on  +0.131 ns  0       +0.092 ns 34         repaired
each net near the limit, taken out
where it does not fit
======================================== ========== ======= ========= ========== ======

Figures are the ECO stage's own (``flow/eco_measure.tcl`` on ``flow/extract.tcl``'s parasitics).

- 7a let a resized cell that missed the 10 um bound move up to 30 um and three rows. That sent
  back 10 cells in place of 21, but the moved cells landed in crowded rows, and their rerouted
  nets came out far longer than their span: nor3_2 ``u_timing.u_middle._226_`` moved 19.8 um,
  and the 20 um net from its nor2_1 driver took 0.093 pF (2.78 ns of slew). The buf_4
  ``u_timing.u_middle._284_`` fitted as buf_6 19 um away and still read 0.55 ns. The round was
  not kept.
- 7b keeps the single bound and adds one step after the repair passes. Every net whose worst pin
  lies within 5% of the limit (``report_check_types -max_slew``, all of its lines parsed) gets a
  buf_6, at the centre of its loads when they lie within 80 um of each other and 150 um or more
  from the driver, else beside the driver. 35 nets got one, and 24 of those buffers found no
  room within 10 um and were taken out again, among them the three of the nets above. The round
  added 22 cells, rerouted 115 nets (one ``DRT-1231`` stop on the flop that stopped closing-6's
  rounds, then a further route), and left 34 misses at 0.50 to 0.57 ns.

The slew step of 7b is in ``flow/eco.tcl``, with one change since the trial: a buffer that is
taken out again also takes its input net's wires, so that the net is routed again as it stands
(the trial left the old wires, which still matched the net). The ECO stage now runs three rounds
(``flow/Makefile``).

What the trials show
====================

The misses left sit where the rows are full: within 10 um of the driver there is no gap for a
larger cell or a buffer, and further moves cost more in rerouted wire than they gain. A fix at
the cause needs room beside these drivers before routing, for example more space in the placed
rows of the middle section, or a route-stage repair on wire lengths nearer the detailed
router's. Neither was tried.

Closing-7: ``make signoff`` at de7212e
======================================

The build folder had been lost, so closing-7 ran every stage from a clean build folder in this
checkout at de7212e (``make signoff``, thread counts as pinned in the root ``Makefile``). Its
stages up to detailed routing equal closing-4's: the routed database measured +0.317 ns of setup
at ss, +0.070 ns of hold at ff and 102 electrical misses on the ECO stage's extraction, the figures
closing-5 recorded for closing-4's. Stage times: synthesis 148 s, placement 1,503 s, clock tree
416 s, global route 1,931 s, detailed route 3,636 s.

====== ============================================= ========== ========= ========== ========
Round  Changes                                       Setup ss   Hold ff   Electrical Kept
====== ============================================= ========== ========= ========== ========
in     closing-4's routed database                   +0.317 ns  +0.070 ns 102        --
1      37 slew buffers tried, 28 taken out; 39 cells +0.152 ns  +0.090 ns 43         repaired
       added, 243 nets rerouted
2      28 slew buffers tried; 18 cells added, 154    +0.106 ns  +0.091 ns 47         routed
       nets rerouted
3      the same database as round 2's; the same  +0.106 ns  +0.091 ns 47         routed
       changes
====== ============================================= ========== ========= ========== ========

Figures are the ECO stage's own (``flow/eco_measure.tcl`` on ``flow/extract.tcl``'s parasitics).

- Round 1 took the misses from 102 to 43, against closing-6's 57 after its first round, but its
  worst pins are new: ``wire3744``, a buf_6 wire buffer that the round's ``repair_design`` put on
  the net into the scan-out gates ``scan_out_gate_1`` and ``_2`` (and two antenna diodes), drives
  a route that came out longer than the repair saw, and reads 0.64 ns there. The repair on
  extracted wires still sees no parasitics on the nets that it makes.
- Round 2 read 47 misses after its route, with its worst pin at 0.56 ns, and was not kept, since
  the stage keeps a round only where no figure is worse and one is better (``flow/eco_choose.sh``).
- When a round is not kept, the next round starts from the same database with the same scripts,
  and the flow is deterministic at its pinned thread counts, so round 3 repeats round 2: its repaired DEF has the
  same MD5 sum as round 2's, and the stage's database is round 1's.
  The stage spends over an hour on such a round; stopping the rounds at the first one not kept
  would give the same database sooner. That change was not made here.
- Every round's route stopped once with ``DRT-1231`` on a flop of ``u_synth.g_branch[3]``
  (``upper_history[45]`` in round 1, ``upper_history[78]`` in rounds 2 and 3), and the further
  route that follows reroutes most of the block (29,389 violations at its first iteration in
  round 1), which is most of each round's hour.

Sign-off
--------

``signoff run`` at de7212e on the ECO's database (round 1's): SIGNOFF OPEN, 28 checks passed, the
one open check electrical slew at ss in both modes (43 pins, worst ``scan_out_gate_1/B`` and
``ANTENNA_681/DIODE`` at 0.643 ns), none at tt; setup +0.152 ns (func at ss), hold +0.079 ns
(shift at ff, ``scan_in[7]``), port skew 0.118 ns (clk_core, func at ss), clock-pin slew at tt 131.3 ps, cell area
549,160 um2, power 161.4 mW with the SRAMs at 10 mW each (an estimate), IR drop 0.47% (8.4 mV),
0 router and 0 DRC violations, LVS and antennas clean. Worst paths: ``excerpts/closing-7-worst-setup-ss.txt``
and ``excerpts/closing-7-worst-hold-ff.txt``.

The project's checks that ``make signoff`` runs after sign-off failed the clock check at ss:
``flow/check_clocks.tcl`` read the planned arrivals from every row of ``doc/clock_schedule.rst``
named after an SRAM clock pin, and the measured table added there in d9b0594 has such rows, so
the measured offsets (-0.425 and so on) stood as planned arrivals and all 12 pins missed by about
3 ns. The make was stopped there; 14fa415 makes the check read only the plan table, and
``make checks`` ran again on the same database: every project check passed (scan chains and the
shift simulation over 8 chains and 4,863 flops, the four-state start-up, the clock checks at ss,
tt and ff with all 12 SRAM pins within 0.2 ns of their planned offsets, insertion 3.473, 1.936 and
1.299 ns, skew among unscheduled sinks 0.307, 0.165 and 0.106 ns, hold buffers 0.08% of the cell
area, region densities 63.5, 61.0 and 56.8%, and the views read back with 0 misses over 121 ports
and 3 corners).

Trial V: slew buffers placed up to 30 um away
=============================================

Beside the run, one ECO round of a variant ran on closing-7's routed database in a worktree of its
own at 2 threads: a slew buffer that does not fit within the 10 um bound is placed without the
bound, as repair's own buffers are, and taken out only where it lands more than 30 um from its
place. Of the 37 buffers, 31 stayed, at 0.6 to 29.1 um from their places, and 6 landed 32.8 to
57.0 um away and were taken out; the round added 61 cells and changed 265 nets. Its route reached
the further route after ``DRT-1231`` and was stopped there after 2 h 40 min, since at two threads it
would not have ended within the session, so it gives no slew or timing figure. The variant is not in ``flow/eco.tcl``.
