============
Lock trial 2
============

Lock trial 2 ran the lock ECO scripts on a copy of the detailed-route database of 1.0.1's
rebuild (``build/final``, MD5 691693256856671520775db80179830b, equal to closing-7's to
closing-9's), with that database's own extraction (``flow/extract.tcl``), at 2 threads for the
ECO script and 3 for the route, beside the rebuild's later stages. The final database was not
built yet, so the trial is not the ECO's run of record: the ECO, slew and trim stages of 1.0.1
add about 650 cells to this database, none of them in the lock logic's bins. The patch was the
one with the registered abs(Ec) of review finding L1.

Cause
=====

The first start put the patch at the averaged places of trial 1, beside the error registers.
Its new paths met setup by 2.551 ns on placement estimates, but on the estimates of the
incremental global route they missed by 18.398 ns, through cells such as ``u_lock._42_``
(an ``inv_2`` taking 3.4 ns). The global route had finished with congestion (GRT-0115): a full
route of the unrouted nets alone found 820 gcells of overflow, all in the 150 um square around
the patch, and nets with pins 100 um apart had guides spanning 1,063 by 552 um.

.. code-block:: none

   lock ECO: worst max slack through the new cells at ss on placement estimates 2.551 ns
   [WARNING GRT-0115] Global routing finished with congestion.
   lock ECO: worst max slack through the new cells at ss on global-route estimates -18.398 ns

The rows there are about 60% full, and their met1 and met2 carry 25 to 50% of their tracks
already, which leaves the incremental router no room for 430 new nets in one place. The empty
rows along the top of the middle section (y above 1,045 um) carry almost no wire.

Fix
===

Each combinational cell of the patch now goes to the 20 um bin nearest its averaged place that
stays under a third full. The registers stay at their averaged places, since a register taken to
the bins stretched its clock leaf from 60 x 40 um to 200 x 80 um. Three more changes came with
it: each released net feeds the patch through a ``buf_4`` beside its driver, so that repair no
longer sizes released drivers; the lock registers may take the leaves of any free clock gate; and
the patch uses the default adders (420 cells in place of 486).

============================================ ================ ================
New paths (global-route estimates)           first start      after the fix
============================================ ================ ================
worst setup slack, ss                        -18.398 ns       +3.419 ns
worst hold slack, ff                         +0.239 ns        +0.252 ns
global route                                 congested        no warning
cells added before routing                   625              554
nets given new guides                        710              646
============================================ ================ ================

Each touched clock leaf takes at most three new sinks. The largest growth of a leaf's sink box
was from 40 x 82 um to 153 x 90 um (``clk_core_free_29_net_leaf_6_net``).

Route
=====

``lock_route.tcl`` ran in one session (no DRT-1231): the detailed route's violations fell from
1,460 after its first pass to 0, and the antenna check found 11 nets, which one round of diodes
and a second route cleared. On the routed database's own extraction (``flow/extract.tcl``, the
project's STA, func):

============================================ ================ ================
                                             start database   routed trial
============================================ ================ ================
worst setup slack, ss, whole block           +0.317 ns        +0.313 ns
worst setup slack, ss, new paths             --               +3.584 ns
worst hold slack, ff, whole block            +0.070 ns        +0.052 ns
worst hold slack, ff, new paths              --               +0.206 ns
pins over the slew limit, ss                 102              211 (74 on the patch)
============================================ ================ ================

The start database is 1.0.1's detailed route, before the ECO, slew and trim stages that bring
its 102 slew misses to none. The patch added 74 pins of its own, on 32 nets, because its repair
ran on placement estimates. That led to the repair stage on the routed extraction
(``eco/lock/lock_repair.tcl``): its first pass resized 31 drivers and sent three released ones
back (``u_carrier.error[2]``, ``u_bridge.cfg_wdata[8]`` and the scan hop's
``u_cfg.offsets[35]``), and its second pass buffered those three nets; 4 cells added and 154
nets given new guides. Its route reached 0 violations, one antenna net took a diode and a
second route, and on the new extraction:

============================================ ================ ================
                                             routed trial     after repair
============================================ ================ ================
worst setup slack, ss, whole block           +0.313 ns        +0.313 ns
worst setup slack, ss, new paths             +3.584 ns        +3.734 ns
worst hold slack, ff, whole block            +0.052 ns        +0.052 ns
worst hold slack, ff, new paths              +0.206 ns        +0.204 ns
patch pins over the slew limit, ss           74               9
============================================ ================ ================

The nine pins lie on three nets of the patch (``u_lock._115_`` at 0.78 ns, ``update_q`` at
0.55 ns and ``average[14]`` at 0.51 ns), which one round of repair on the extraction did not
bring under. A second round, or a look at why repair left ``_115_``, is the next step.

Not checked
===========

Sign-off and the project checks of a routed lock database, and the frozen and goals figures,
since the trial did not start from 1.0.1's final database. The hold figure of the whole block
fell by 18 ps; the path was not read.
