=========
Closing-4
=========

Closing-4 is ``make signoff`` in a clean clone of the repository at the pinned thread counts.
Its stages came from 830d1cb and its sign-off ran at 6b39f11, whose later commits touched no
stage input (records, documents and ``signoff/pending``). Against closing-3 it has tree H of
``runs/clock-tree-3.rst`` (32 clusters, a tap for every four, leaves of at most 20 flops, trims
ahead of each SRAM pin's own buffer), ``buf_8`` at the SRAM select pins, a legalization of the
wire buffers before ``repair_timing`` in the route stage, and the ECO stage's rule that keeps
its repair only where a second extraction shows it better.

Its route stage was started three times. The first stopped inside ``repair_timing`` on a wire
buffer that the legalizer could not place (``DPL-0036``), the second ran at a 10% repair
margin and ended at -2.8 ns of setup on its estimates (7,149 cells resized, +2.0% area, with
closing-3 at -0.25 ns and 5%), so the margin went back to 5%. The sign-off then ran once with
rows in ``signoff/pending`` under which nothing failed any more (setup, capacitance, clock-pin
slew and antennas), and those rows were removed before the run below.

Stages
======

========= ========= ====================================================================
Stage     Time      Result
========= ========= ====================================================================
synthesis 81 s      65,066 cells
placement 895 s     setup +0.080 ns at ss on calibrated estimates, 521,526 um2, 50.3%
tree      240 s     insertion 3.49 ns, skew 0.24 ns at ss on placement estimates
route     1,439 s   no overflow; setup -0.288 ns (TNS -1.3) and hold +0.088 ns on estimates;
                    insertion 3.69 ns on estimates
detailed  2,079 s   0 violations; 152 diodes in the antenna rounds
ECO       --        routed database at +0.317 ns and 102 electrical misses on its own
                    extraction; the repair added 10 cells and changed 279 nets, and its
                    route stopped (``DRT-0352``), so the routed database was kept
========= ========= ====================================================================

Sign-off
========

SIGNOFF OPEN: 27 checks pass, and the one open check is electrical, held by its row in
``signoff/pending``. From ``report.json`` and the project's checks on sign-off's parasitics:

=============================== ================== ================== ===================
Figure                          Closing-3          Closing-4          Limit
=============================== ================== ================== ===================
setup, worst at ss              +0.335 ns          +0.317 ns          met
hold, worst (shift at ff)       +0.079 ns          +0.070 ns          met
slew at ss                      89 pins            102 pins           0 (open)
slew at tt                      1 pin              3 pins             0 (open)
capacitance                     0                  0                  0
clock-pin slew at tt            211.7 ps, 1,309    130.0 ps, none     150 ps
                                pins over          over
antenna nets                    1                  0                  0
port register skew, clk_core    0.071 ns           0.121 ns           0.5 ns
insertion at ss (project)       3.326 ns           3.465 ns           3.5 ns
skew at ss (project)            0.279 ns           0.300 ns           0.6 ns
SRAM pins off their offset      0 of 12            0 of 12 at every   0.2 ns
                                                   corner
cell area after routing         543,605 um2        548,562 um2        --
region densities                62.6, 60.6, 56.5%  63.4, 61.0, 56.8%  66%
hold buffers                    0.08%              0.08%              8%
power in the workload           158.5 mW           161.3 mW           estimate
static IR drop                  0.45%              0.47% (8.4 mV)     2.5%, an estimate
DRC, LVS, routing               clean              clean              clean
=============================== ================== ================== ===================

The project's checks all pass: the scan chains and the shift and four-state simulations, the
clock checks at ss, tt and ff, the area check, and the hand-off views with their read-back.

The slew misses
===============

The 102 pins include 24 drivers whose own output is over the limit, so the misses lie on a few
dozen nets, nearly all logic: the timing recovery's Farrow midpoint and on-time point, the
carrier recovery, the synthesis bank, the detector and the matched filter, with two antenna
diodes and two SRAM data inputs on such nets. Ten pins exceed 0.7 ns, the worst on
``u_timing.u_time._3901_``'s output net at 0.92 ns.
The select nets of the SRAMs' port 1, closing-3's worst, are gone with ``buf_8``. These nets met
the limit on the route stage's estimates at a 5% margin and came out longer once routed in
detail. Three attempts have missed this class, each at a different cause:

- closing-2: repair before the estimates were calibrated, and an ECO that rerouted its changes
  four times longer (302 pins);
- closing-3 and closing-4: repair on calibrated estimates at 5%, with the select nets mended in
  closing-4 (89 and 102 pins); the ECO's repair on extracted wires could not route its changes
  in either run;
- closing-4's second route stage: a 10% margin, which overloaded the route stage's repair.

What would close it is an ECO whose few changed nets route without congestion, for example
one that only resizes drivers in place, or repair at a margin for these long nets alone. Neither
was tried.
