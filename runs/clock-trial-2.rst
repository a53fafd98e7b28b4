=============
Clock trial 2
=============

Clock trial 2 rebuilt the clock ECO's stages at 2b1367d, which carries the fixes of review
findings C1 and C2: the split tree's gate moves to the centre of its two roots, and the net that
takes the ``clock_trunk`` rule (``clk_reg``'s root wire) is routed again under it. The rebuild ran
inside the ``make signoff`` of clock trial 1, whose project checks needed the plan and the ECO
again once the plan script had changed. The stages shared the machine with the sign-off runs of
1.0.1 and 1.1, so their times are longer than a run alone. The figures are from the trial's own
extraction (``eco/clock/extract.tcl``, then ``eco/clock/measure_clock.tcl``), as for trial 1.

Change
======

The plan is trial 1's with one line more (``move u_synth.u_stage1_gate.u_cell``). The gate went
from (438.4, 625.6) to the centre of its two roots, and its two enable nets (``net2869``,
``net3034``) were routed again with it. 325 nets were routed, against 321 on trial 1. The route
took one session: 1,707 violations after the first pass and 0 after the last, and one antenna
net, which one round of diodes cleared. The ECO stage took 1,538 s on the shared machine.

Arrivals
========

============================== ========== ========== ==========
Measure (own extraction, ss)   1.1        trial 1    trial 2
============================== ========== ========== ==========
clk_core mean (ns)             3.295      2.995      2.992
clk_core latest (ns)           3.470      3.207      3.110
clk_core earliest (ns)         3.168      2.859      2.867
clk_core skew (ns)             0.303      0.347      0.243
stage1 tree latest (ns)        3.341      3.207      3.038
stage1 gate, in to out (ns)    0.602      0.670      0.575
stage1 roots, in to out (ns)   0.653      0.507      0.453
clk_reg mean (ns)              3.393      2.963      2.954
============================== ========== ========== ==========

At tt the skew is 0.134 ns and at ff 0.088 ns (trial 1: 0.183 and 0.109). The stage1 tree now
lands 0.07 ns under the latest tree, ``clk_core_free_30`` (3.110 ns), which the plan took as its
target (3.093 ns). The worst flop clock-pin slew at tt is unchanged at 134 ps, on a released leaf
of ``clk_core_free_29``.

Repair
======

On the repair stage's extraction, setup was +0.146 ns at ss and hold +0.059 ns at ff with no
endpoint below zero. Hold repair at its 0.08 ns margin inserted 1 buffer.

Stopped run
===========

The same change was first run by hand at 3 threads into a scratch folder, while clock trial 1's
sign-off held the machine. It was stopped during the detailed route of its antenna round, once the
make rebuild above was carrying the same plan and scripts at the pinned 13 threads. Its database
was not measured.
