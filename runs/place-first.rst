=====================================
First placements of the whole design
=====================================

The first placements took the full RTL through scan-flop swapping, global
placement, repair and detailed placement on the scripted floorplan
(``make -C flow place``), with both corners loaded and six threads.

place-0: global placement refused to start
==========================================

.. code-block:: none

   [INFO GPL-0016] Core area:                  1963017.690 um^2
   [INFO GPL-0017] Fixed instances area:       1963017.690 um^2
   [INFO GPL-0019] Utilization:                inf        %
   [ERROR GPL-0301] Utilization inf % exceeds 100%.

The units' soft regions were made as placement regions with groups, and
the placer treats every region as a hard fence and subtracts the fixed
area of the whole core from each one, so no region had free area left (a
later try failed the east band at 123%). The regions now only seed the
placement (``flow/seed_regions.tcl``): each unit's cells start spread
over its region, the regions are removed, and an unfenced
``global_placement -skip_initial_place`` runs from there. Units stay near
their regions, but nothing holds them there.

place-1: detailed placement check failed
========================================

.. code-block:: none

   [WARNING DPL-0004] Placed in rows check failed (640).
   [ERROR DPL-0033] detailed placement checks failed.

Repair and legalisation themselves went through (no setup violation left
after ``repair_design``), but 640 tap cells failed the placed-in-rows
check. The cause was not written down when the floorplan script was
reworked, and every floorplan made since has passed the check.

place-2: placed design, commit 64f0e3a
======================================

Synthesis gave 79,559 cells and 481,564 um2 of cell area at four taps a
branch. The floorplan sized the die at 2212.14 x 1106.07 um (aspect
2.000) for 46.0% utilization, synthesized cell area over the core less the
1,331,927 um2 of macros. After scan-flop swapping (4,867 flops) and repair
the placer reported 67% of the free area in use.

.. code-block:: none

   worst slack max 2.169
   tns max 0.000
   worst slack min 0.011

============================ =========== ===========
Figure                        Before      place-2
============================ =========== ===========
setup WNS at ss (ns)          --          +2.169
setup TNS at ss (ns)          --          0.000
hold WNS at ff (ns)           --          +0.011
============================ =========== ===========

The worst setup path runs from the core reset synchronizer to a branch
filter's delay line, through the reset's fanout. Before the clock tree,
clocks are ideal, so the slack still has to cover insertion delay, skew
and the SRAM schedule. The target for this stage, WNS no worse than
-0.6 ns, is met with 2.2 ns to spare.

Not checked in this run: the report step stopped after the database was
written (``report_checks -scenes`` in this run, ``report_check_types`` in
a later one, which did not repeat when run alone), so slew and capacitance
are not reported for place-2. A run of the same flow on the RTL of about
08:55 reported 284 pins over the 0.5 ns slew limit, up to 1.16 ns, all on
constant nets that ABC buffered and that ``repair_design`` skips.

place-3: placed design, commit 51dd68f
======================================

The same flow on the committed RTL and scripts of 51dd68f
(``make -C flow place``, four threads), which is the run behind the
README's figures and picture.

.. code-block:: none

   cells 80864
   buffers 3254
   taps 12873
   scan_flops 4863
   cell_area_um2 548068
   utilization 0.5255
   setup_wns_ss 2.237
   hold_wns_ff 0.011

============================ =========== ===========
Figure                        place-2     place-3
============================ =========== ===========
setup WNS at ss (ns)          +2.169      +2.237
setup TNS at ss (ns)          0.000       0.000
hold WNS at ff (ns)           +0.011      +0.011
placed cells                  --          80,864
============================ =========== ===========

The worst register path is in the matched filter, from the symmetric
pre-add register to the partial-sum stage, at +2.237 ns, followed by the
Gardner detector's error stage at +2.430 ns. The reset recovery paths from
the core reset synchronizer have 4.99 ns.

``report_check_types`` lists 284 pins over the 0.5 ns slew limit, up to
1.16 ns, all on constant nets that ABC buffered from a tie cell
(``u_timing.u_middle._481_`` for example), which ``repair_design`` skips.
They are open until the flow removes those buffers and repairs the tie
fanout.
