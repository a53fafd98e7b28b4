====================================
Synthesis: delay mapping for one unit
====================================

Up to f71dedb the flow mapped the whole block for delay, with ABC given a
required time of 8 ns at ss, because area mapping had left the Gardner
detector about 0.9 ns short before any wire. That target sized every unit
for the detector's path. It cost about 1.6 times the cells of an area
mapping, and the extra area pushed the west and middle regions past the
66% density limit once repair and hold buffers went in (signoff-2: 70.6%
and 66.8%).

Cause and fix
=============

The detector is the only unit whose stages need delay mapping. The fix
maps it alone for delay, as before, and every other unit for area
(``map -a``), each followed by ABC's buffering and sizing against the
same drive and load. The units are still separate modules when ABC runs,
so the split is a selection in ``flow/synth.tcl`` (``abc_delay_modules``
in ``flow/settings.tcl``). The RTL is unchanged, so the detector keeps its
stage count and the loop its cycle budget.

A mapping for delay with a required time of 9.7 ns, the stage budget, in
place of area mapping for the other units gave 70,415 cells; area mapping
gave 64,579, and was taken.

Cells and area by unit
======================

From ``stat`` of each unit before flattening (``synth_units.txt``), at
``BRANCH_TAPS = 4``. Before is f71dedb's synthesis, after is this change
(run place-5).

======================= ======== ========== ======== ==========
Unit                    Before   um2        After    um2
======================= ======== ========== ======== ==========
synthesis bank          13,616   90,793     12,011   84,969
matched filter          12,407   78,722     11,914   74,102
Farrow, midpoint        13,173   74,393     7,402    51,403
Farrow, on-time point   11,478   61,934     6,147    41,806
Gardner detector        9,181    47,882     9,181    47,882
Farrow basis terms      6,825    39,290     6,332    36,601
carrier recovery        6,372    36,825     5,567    33,990
timing loop             2,460    14,209     1,932    11,524
deskew buffer           1,544    14,081     1,581    14,307
symbol buffer           1,540    12,392     1,502    12,294
register file           754      6,965      731      6,746
register port           138      1,718      138      1,718
resets and top          12       270        12       270
total                   79,500   479,475    64,450   417,614
======================= ======== ========== ======== ==========

The flattened netlist adds tie cells and port buffers: 64,579 cells,
417,800 um2 (``synth_stat.txt``), against 79,630 before. That is 19% fewer
cells and 13% less area. The Farrow units shrink most, since their
Horner rows were mapped for a delay they never needed. The filter and the
synthesis bank shrink little because their adders were already
Kogge-Stone trees from coarse synthesis, which area mapping keeps.

Placed timing
=============

Placement with scan flops, clock gates, ideal clocks, 5% derate and
0.36 ns uncertainty at ss (``place.txt``):

============================= ================ ================
Figure                        Before (place-4) After (place-5)
============================= ================ ================
cells after repair            80,981           65,881
cell area after repair (um2)  549,857          487,346
placed utilization            52.7%            47.0%
setup WNS at ss (ns)          +2.236           +0.477
setup TNS at ss (ns)          0.000            0.000
hold WNS at ff (ns)           +0.050           +0.058
============================= ================ ================

The worst placed path is now the core reset release, from
``u_core_reset.stage[1]`` through the test-mode reset mux and a string of
20 slew buffers to a branch filter register's reset pin (7.8 ns). The
repair builds that net of 4,800 loads as a chain. It is timed as a
recovery check, so the clock tree and later repair see it like any other
path. A gain-based buffering of high-fanout nets was tried
(``repair_design -buffer_gain``): the installed OpenROAD calls the option
deprecated and then stops with EST-0104, so it was left out.

What was not checked
====================

The detector alone was not placed and timed apart from the block. The
9.7 ns delay mapping was judged by its cell count only; it was not placed.
