=============
Clock trial 1
=============

Clock trial 1 ran the clock ECO's stages at 998fb3f on 1.1's final database (lock record 2's
``build/lock/repair``): ``make clock_extract clock_plan clock_eco clock_repair``, then a
``make signoff``. Except under Sign-off, the figures below are from the trial's own extraction of
the routed ECO database (``eco/clock/extract.tcl``, then ``eco/clock/measure_clock.tcl`` at each
corner).

Plan
====

The plan stage took 88 s. It found 226 of the 303 leaves under 130 ps at tt as ``clkbuf_8``, a
balance buffer step of 0.219 ns at ss (0.116 at tt, 0.075 at ff), and a target of 3.093 ns at
ss set by ``clk_core_free_30``. Every tree's balance buffers go. 30 trees take their eligible
leaves smaller, 7 take leaves and root smaller, 6 keep 1.1's sizes, and 34 trees take one or two
new ``clkbuf_4`` pads. No tree took a smaller root alone. The SRAM pins keep 14 of their 30
trim buffers, and ``clk_reg`` loses two of its five root delay cells
(``clk_reg_delay_43332``, ``clk_reg_delay_23270``).

.. code-block:: none

   # target 3.093 ns at ss, set by clk_core_free_30; balance window 0.15
   # clk_core mean at ss: 3.295, moves -0.310
   # clk_reg mean at ss: 3.393 to 2.925, removing clk_reg_delay_43332, clk_reg_delay_23270

ECO and route
=============

The first three starts of ``clock_eco.tcl`` stopped on faults of the script, each found in its
log and mended before the next: gate names with bus brackets that the plan writes without the
database's escapes, the dont_touch marks on the SRAM branch buffers (ODB-0370), and the check
that every changed net carries a clock, which did not know the ``clk_reg`` port's own net. The
fourth carried the plan out: 115 cells removed (99 balance buffers, 14 trims, 2 delay cells), 193
resized, 41 added (40 pads and the stage1 tree's second root), 321 clock nets routed again. The
route took one session (no DRT-1231): 1,693 violations after the first pass, 0 after the fourth,
and no antenna violation. The stage took 454 s.

Arrivals
========

=============================== ========= ========= ========= =========
Measure (trial's extraction)    1.1, ss   trial, ss trial, tt trial, ff
=============================== ========= ========= ========= =========
clk_core mean flop arrival (ns) 3.295     2.995     1.681     1.132
clk_core latest (ns)            3.470     3.207     1.785     1.188
clk_core earliest (ns)          3.168     2.859     1.602     1.079
clk_core skew (ns)              0.303     0.348     0.184     0.109
clk_reg mean (ns)               3.393     2.963     1.648     1.101
worst flop clock-pin slew (ps)  134 (tt)  --        134       --
=============================== ========= ========= ========= =========

The trees landed within 35 ps of their predicted latest arrival, except the split one.
``u_synth.u_stage1_gate.u_cell`` came 0.170 ns later than the plan's assumption at ss
(3.207 ns, against 3.037). Its gate now drives two roots through the long wire and takes
0.670 ns at ss (0.60 before), and each root with 8 ``clkbuf_8`` leaves takes 0.507 ns (0.653
before). So the split gained 0.13 ns, not the 0.3 ns hoped for, and the tree now sets the latest
arrival, 0.093 ns under the 3.3 ns target. Every SRAM pin lies within 0.11 ns of its planned
offset at ss, and ``clk_reg``'s mean lies 0.032 ns before ``clk_core``'s.

Repair
======

On the repair stage's own extraction the ECO's database had setup at +0.144 ns at ss and hold at
+0.066 ns at ff (func SDC with the scan enable free), with no endpoint below zero. Hold repair at
its 0.08 ns margin inserted 2 buffers, setup repair did not run, and no released cell was sized.
The stage took 412 s.

Power
=====

The project's own calculation on the trial's extraction at tt, with 1.1's workload activity
(the new cells' pins have none, so they take the timer's defaults), gave 9.737 mW in the clock
network against 11.191 mW on 1.1, and 100.74 mW of cells and SRAM typical views against
102.19 mW. That gave the goal of at least 1 mW saved (``doc/eco_clock.rst``).

Sign-off
========

``make signoff`` at 998fb3f signed the trial's database off: SIGNOFF PASS, 30 checks passed,
with the goals of that commit (which had none on ``clock_power_mw`` and held ``cells_moved`` at 0);
rebuilt, levels and faults had nothing to judge, and record had no rows yet.

================================ ============ ============
Figure (sign-off)                1.1          trial 1
================================ ============ ============
power_mw                         162.036      160.604
clock_power_mw                   11.057       9.628
setup_slack_ns (ss)              0.162915     0.144153
hold_slack_ns (shift, ff)        0.081935     0.089906
clock_latency_ns                 3.232        2.853
clock_skew_ns                    0.288        0.331
clock_slew_ps (tt)               134.0        134.0
port_skew_ns                     0.166        0.202
cells added, removed, resized    562, 0, 0    43, 115, 193
nets_rerouted                    813          487
ir_drop_pct                      0.468        0.462
================================ ============ ============

Not checked
===========

The project checks did not run on this database. While sign-off ran, the plan script took the
gate move of review finding C1, so the check target's dependencies rebuilt the plan and the ECO
before the checks could start, and that run became clock trial 2.
