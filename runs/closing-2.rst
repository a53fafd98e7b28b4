==========
Closing-2
==========

Closing-2 is ``make signoff`` in a clean clone of the repository, with
``build/`` linked to an empty folder, at the pinned thread counts of the
root ``Makefile``. It was started at 5248098, the first commit with
calibrated wire estimates, and it stopped three times in the route stage.
Each time the cause was fixed in a new commit, the clone was brought to it
with ``git pull``, and ``make signoff`` was run again in the same clone.
Stages whose inputs had not changed were kept by their stamps; synthesis,
the floorplan and placement ran once.

============ =========== ===================================================
Commit       Stage       Stop and fix
============ =========== ===================================================
5248098      place       none; the ECO stage's limit on incremental routes
                         (00a9dde) was pulled in before the tree stage
00a9dde      groute      ``DPL-0036`` on one repair buffer, ``wire4920``;
                         legalization now retries across the whole die
                         (f72e64e)
f72e64e      groute      ``ODB-0373``: antenna repair could not add a diode
                         to the dont_touch trunk net
                         ``clk_core_east_0_1_net``; dont_touch is lifted
                         around antenna repair (bccec91)
bccec91      groute      ``GRT-0232``, congestion in the incremental route
                         of the second repair, after the first had upsized
                         14,497 cells at a 20% margin (+4.8% area); margins
                         of 5% on the calibrated estimates, and incremental
                         routes that allow congestion (a5b833b)
a5b833b      groute      every incremental reroute in repair ran congestion
                         iterations once congestion was allowed at the start
                         of the incremental route; stopped after 26 minutes
                         in the first repair. Congestion is allowed only
                         where an incremental route ends, and a congestion
                         stop in the second repair ends that repair
                         (f115267)
f115267      --          the run below
============ =========== ===================================================

Placement on calibrated estimates took 15 minutes and gave -0.176 ns of
setup slack at ss (TNS -0.774 ns), 517,485 um2 of cells and 49.9%
placed utilization, against +0.477 ns on the LEF's wire values: the same
netlist, judged on wires that are now close to the routed ones. The tree
stage on calibrated estimates put the insertion at 3.97 ns, the taps at
1.84 to 2.11 ns and the skew at 0.71 ns at ss, where the same tree on the
LEF's values had read 3.11, 1.30 to 1.42 and 0.47.

Route stage
===========

At a 5% margin on the calibrated estimates the first repair resized 5,362
cells and added 385 buffers for 5,562 slew misses (+1.4% area), where the
20% margin had taken 14,497 cells and 1,500 buffers. Antenna repair added
diodes in five rounds, and the repair with the diodes in took 510 more slew
misses. The route stage ended with no overflow, hold met at ff, and setup
at -1.405 ns at ss (TNS -15.3 ns) on the calibrated global-route estimates
(``groute.txt``).

The worst path is the core reset's release, which the repair has built as
a string of about 25 slew buffers from the test-mode reset mux to the
registers, behind a 1.2 ns hold buffer that the shift-mode hold repair put
on the synchronizer's output:

.. code-block:: none

   0.743    4.541 ^ u_core_reset.stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   1.198    5.739 ^ hold3374/X (sky130_fd_sc_hd__dlygate4sd3_1)
   0.565    6.304 ^ u_core_reset._0_/X (sky130_fd_sc_hd__mux2_8)
   0.447    6.751 ^ wire2490/X (sky130_fd_sc_hd__buf_12)
   0.420    7.172 ^ load_slew2485/X (sky130_fd_sc_hd__buf_12)
   ...
   0.328   14.931 ^ load_slew2436/X (sky130_fd_sc_hd__buf_16)

The next group, 10 endpoints at -0.92 ns, is in the matched filter's
``group_stage`` registers, which repair could not close.

The clock check on the route stage's estimates (``flow/check_clocks.tcl``
reads global-route parasitics when no SPEF is given):

========================== ========== ========== ==========
Figure                     ss         tt         ff
========================== ========== ========== ==========
insertion, worst sink      4.289      2.455      1.707
taps                       1.87-2.18  1.11-1.32  0.80-0.95
skew, unscheduled clk_core 0.658      0.361      0.248
clk_reg mean               3.914      2.190      1.471
clk_core mean              4.025      2.312      1.610
========================== ========== ========== ==========

With wire loads close to the routed ones, the trunk takes 1.9 to 2.2 ns to
the tap outputs at ss (four inverters and the tap), the always-open or
clock gate 0.33 ns, balance buffers up to 0.5 ns and the local trees three
levels of about 0.35 ns. The tree builder also built deeper trees on the
heavier wires. This tree cannot reach 3.5 ns at ss; the structure needs
fewer levels between the pin and the flops.

Detailed route and extraction
=============================

The detailed route of f115267 converged to 0 violations, and its first
antenna round found one net and added 11 diodes. The stage then stopped on
the final placement check (``DPL-0011 Padding check failed (2)``): two
diodes that antenna repair had put beside an SRAM pin broke the tie cells'
padding. The padding stands in for the npc.2 rule, which sign-off's DRC
judges on the layout, so the final check now holds legality only (70ea702),
and the stage was started again in the same clone. That rerun, the ECO
stage, the GDS and the sign-off run had not finished when these figures
were taken, so closing-2 has no sign-off result.

The detailed route before the antenna rounds (``conch_demod_routed.odb``)
was extracted with ``flow/extract.tcl`` (the sign-off rules and the kit's
via resistances) and measured with the project's scripts:

============================== ============ ============ ============
Figure at ss                   route-2      closing-2    limit
============================== ============ ============ ============
setup WNS (ns)                 -1.153       -0.860       0
setup TNS (ns)                 --           -7.06        0
pins over the slew limit       10,034       307          0
pins over capacitance limits   2            0            0
clock insertion, worst (ns)    3.712        4.043        3.5
skew, unscheduled (ns)         0.585        0.729        0.6
taps (ns)                      1.71-1.89    1.70-1.92    1.5 (plan)
SRAM pins off their offset     6 of 12      3 of 12      0
clk_reg mean less clk_core     -0.58        -0.02        just below
============================== ============ ============ ============

At ff the same database holds every clock target (insertion 1.513 ns, skew
0.258 ns, no SRAM pin off its offset), and hold is met by 0.094 ns
(``runs/excerpts/closing-2-worst-hold-ff.txt``). The area check passes:
58 hold buffers (0.11% of the cell area), and region densities of 64.4%
west, 61.5% middle and 56.4% east against 66%, with 548,721 um2 of cells.

The calibration did what it was for: slew misses fell from 10,034 to 307
and the route stage's setup estimate (-1.405 ns) now errs on the
pessimistic side of the extraction (-0.860 ns). What remains is in the
design of two nets and a tree:

- ``u_timing.u_filter.group_stage``: the matched filter's group adder
  misses by 0.86 ns on routed wires
  (``runs/excerpts/closing-2-worst-setup-ss.txt``). It met timing on the
  LEF's wire values and was mapped for area; on real wires it needs the
  delay mapping that the detector has, or a register inside the adder.
- The core reset's release is a string of slew buffers, not a tree, behind
  a 1.2 ns hold buffer that the shift-mode hold repair put on the
  synchronizer's output; it is the worst recovery path.
- The clock tree has too many levels for 3.5 ns at ss on real wires (see
  the route stage above).

Not run on closing-2: the ECO stage, the GDS, ``signoff run``, the scan
and four-state simulations and the views. The figures above are the
flow's own extraction, not sign-off's.

ECO stage and sign-off
======================

The detailed route was run again to its end (34 minutes), and the ECO stage then stopped twice.
Its placement check failed on the padding of two diodes that the route stage had put beside a
tie cell (``DPL-0033``), and its detailed route of the 550 changed nets stopped on a flop's
``RESET_B`` that had lost its access point (``DRT-1231``), on a cell the ECO had not touched. The
check now holds legality only, as the route stage's last one does (b5606b5), and the ECO's route
destroys the wires of such a cell's nets, gives them new guides and routes again (9464567). Both
fixes were taken into the clone alone, without the synthesis change of 47656bd, so that the
closing-2 database could go on. The ECO then added 13 cells and routed 550 nets again.

``signoff run`` on the result gave SIGNOFF FAIL: 24 checks passed, among them DRC, LVS,
routing, IR (with the SRAMs at 10 mW each, an estimate) and the bench, and the antenna check
failed only because the pending row for antenna nets had nothing left to cover. Open were:

========================== ============================== ===============================
Check                      Sign-off on closing-2          Before the ECO, own extraction
========================== ============================== ===============================
setup at ss                -1.190 ns, 18 endpoints, all   -0.876 ns, 10 endpoints
                           in the matched filter
slew at ss                 302 pins                       289 pins
capacitance at ss          1 pin (func), 2 (shift)        0
clock-pin slew at tt       187 ps on 3 of 4,863 pins      --
antenna nets               0                              --
========================== ============================== ===============================

The ECO made the block worse. The nets of the cells that it changed were routed again around
finished wiring, and some came out four times longer: ``u_timing.u_middle._380_``'s output net
had 61 fF in the ECO's extraction and 270 fF in sign-off's after the ECO. Repair on extracted
wires also gave its new nets no parasitics of their own and put ``clkbuf_1`` wire buffers on
500 um nets, such as ``wire4282`` at 3.3 ns of slew. The ECO stage now may not use buffers
below a drive of four, and it keeps its result only where a second extraction shows no more
electrical misses and no worse negative slack than the routed database had (f6812f7); on
closing-2 it would have kept the routed database.

The other slew misses at sign-off are the nets to the SRAMs' port 1 select pins, which lie on
the core's edge 400 um from their ``buf_2`` buffers (1.05 to 1.40 ns, with the diodes that
antenna repair put on them), the old tree's SRAM branches (0.9 to 1.05 ns), and logic nets of
the timing recovery at 0.5 to 1.35 ns. The project's checks passed the scan chains, the shift
and four-state simulations and the area check, and failed the clock checks at ss and tt (the
tree above). The sign-off record of this run is in the clone only; ``runs/signoff.csv`` is
written from the closing run.
