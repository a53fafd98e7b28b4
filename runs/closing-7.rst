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
