=============
Lock record 2
=============

The run of record of the lock ECO (release 1.1): ``make lock_signoff`` with the scripts of commit
1d59022, which reran ``lock_eco`` and everything after it on 1.0.1's final database (the second
rebuild from empty, every checksum equal to release 1.0.1's), ROUTE_THREADS 13 and sign-off on 12
cores. Against rerun 2 (``runs/lock-rerun-2.rst``) it adds the repair's third pass, the goals on
cells removed, resized and moved, and ``nets_rerouted`` derived again, set before this run
(``doc/eco_lock.rst``, Frozen and goals).

Stages
======

``lock_eco`` took 996 s and gave the same result as rerun 2: 555 cells added, 647 nets with new
guides, new paths at +3.384 ns setup and +0.253 ns hold on global-route estimates, one route
session, 0 violations. ``lock_repair`` took 1,118 s:

.. code-block:: none

   lock repair: 555 cells of the ECO
   lock repair: 631 nets open to repair
   lock repair: u_cfg.eco_lock_read_data[5] 0.517 ns (limit 0.5000): eco_lock_slew3922 beside u_cfg.eco_lock_75 (sky130_fd_sc_hd__o21ai_4), 1 loads
   lock repair: eco_lock_n250 0.492 ns (limit 0.5000): eco_lock_slew3923 beside u_carrier.u_lock._154_ (sky130_fd_sc_hd__a21oi_4), 2 loads
   lock repair: third pass, 2 buffers beside drivers
   lock repair: 7 cells added, 183 nets routed again
   lock route: 0 violations left, on 0 nets
   [INFO ANT-0002] Found 0 net violations.

Four released registers that the first pass sized went back to their masters, as on rerun 2.
``lock_gds`` took 46 s. Checksums (MD5): GDS 3a43313b0aef1e62dd6cfd084a81233e, final DEF
6e6703215f49f043507520c27d96bb17, final netlist 907b6d25ddb8f2e910af5116420ad41c.
``runs/lock-routed.png`` is this run's routed picture.

Sign-off
========

.. code-block:: none

   PASS  lock, design (14 of 14), size, structure, grid, bench (16 of 16), antenna, placement,
         macros, parasitics, crossings, slack (45 of 45), corners, equiv, mutants, exceptions,
         constrained, clocks (13 of 13), sdc, coverage, frozen (6 of 6), gatesim (24 of 24),
         routing, power, ir, rtl, lvs, drc
   FAIL  electrical   19 of 20: nothing fails under the pending row conch_demod-lock:electrical: remove the row
   FAIL  goals        14 of 15: nothing fails under the pending row conch_demod-lock:goals: remove the row
   SIGNOFF FAIL conch_demod-lock (not signed off): 28 passed; failed: electrical, goals

Both failures are the rows that ``signoff/pending`` kept from rerun 2, under which nothing failed
any more; they are taken out. Every figure below is from this sign-off's ``report.json`` or from
the project checks that ``lock_signoff`` ran after it, and compares with release 1.0.1's sign-off
(``runs/release-1.0.1.rst``).

========================================== ============================ ============================
Figure                                     1.0.1                        1.1, lock record 2
========================================== ============================ ============================
setup slack, worst mode and corner         +0.164 ns                    +0.163 ns
hold slack, worst (shift, ff)              +0.080 ns                    +0.082 ns
worst slew at ss                           0.466 ns                     0.4664 ns
                                           (``u_symbuf.ram1`` addr0[4]) (the same pin)
patch pins over the slew limit             --                           0
clock-pin slew at tt                       129.7 ps                     134.0 ps
                                                                        (``u_carrier.u_lock.magnitude_q[8]``)
clk_core port register skew at ss          0.116 ns                     0.119 ns
insertion, ss / tt / ff (project check)    3.470 / 1.934 / 1.298 ns     3.470 / 1.934 / 1.299 ns
skew, unscheduled clk_core, ss / tt / ff   0.303 / 0.166 / 0.106 ns     0.303 / 0.163 / 0.105 ns
clk_reg mean arrival at ss, with derate    3.324 ns                     3.393 ns
SRAM clock pins within 0.2 ns of plan      12 of 12 at every corner     12 of 12 at every corner
power in the workload (estimate)           161.4 mW                     162.0 mW
static IR drop (estimate)                  8.4 mV (0.47%)               8.43 mV (0.47%)
DRC, LVS, antennas, router violations      clean                        clean
wire length                                1,948,190 um                 1,992,424 um
cell area after routing                    549,671 um2                  555,510 um2
scan flops, chains (project check)         4,863, 8                     4,908, 8
hold buffers (project check)               0.08%                        0.08%
region densities, west / middle / east     63.6 / 61.1 / 56.9%          63.6 / 62.2 / 56.9%
========================================== ============================ ============================

The goals, set before this run:

================== ====== ==========
Goal               Limit  Measured
================== ====== ==========
cells_added        700    562
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      1000   813
================== ====== ==========

The project checks after the sign-off (``lock_checks``) all passed: scan chains (4,908 scan
flops, 0 misses), the scan shift simulation on the final netlist, the four-state start-up on the
patched copy, the clock checks at ss, tt and ff (0 misses each), area (0 misses) and the hand-off
views of 1.1, made by ``make lock_views`` and read back (0 misses over 121 ports, 71,402
instances, 3 corners).

Noticed
=======

clk_reg's mean arrival rose by 0.069 ns at ss (0.037 ns at tt, 0.021 ns at ff), although the ECO
touched no cell or wire of its tree. Read on both sign-off extractions, the whole rise at the
bridge's registers sits in one net: the wire from ``clk_reg_delay_33271`` (clkbuf_4) to
``clkbuf_0_clk_reg`` went from 0.0365 to 0.0465 pF, and that stage from 0.311 to 0.342 ns and the
root buffer from 0.301 to 0.321 ns. Its own wires are unchanged, so the extra 10 fF is coupling to
new wires of the ECO beside it. The clk_reg skew (0.023 ns), its port skew (0.016 ns) and every
hold check in shift mode, where one clock drives both pins, still pass: across the domains at ff
the hold margins are 0.123 ns from clk_core to clk_reg (0.128 ns on 1.0.1) and 0.213 ns from
clk_reg to clk_core (0.185 ns). clk_reg's mean now lies 0.098 ns after clk_core's at ss, 0.036 ns
at tt and 0.011 ns at ff, against 0.033, 0.001 and -0.008 ns on 1.0.1.

Not checked
===========

The repair's third pass reads the stage's own extraction of the database before the repair, and
the buffers' new nets have no parasitics until the route; only sign-off's extraction of the final
database judged the result. The test run of the pass alone on rerun 2's database was stopped
before its route (``runs/lock-rerun-2.rst``). Power and IR drop rest on the
typical SRAM views and the configuration's 10 mW a macro, as for 1.0.1, and are estimates.

make signoff
============

After the pending rows were taken out, ``make signoff`` ran at commit d048598 on this build
(01:53 to 03:06 UTC, sign-off on 12 cores). Every build stage of 1.0.1 and of the ECO reported
its inputs unchanged. Then:

.. code-block:: none

   SIGNOFF PASS conch_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks: 0 failed
   SIGNOFF PASS conch_demod-lock: 30 passed; not applicable: rebuilt, levels, faults, record
   lock project checks: 0 failed
   release 1.0.1 exit 0, release 1.1 exit 0

Both sign-offs recorded the same figures in ``runs/signoff.csv`` as before (no change to the
file). The lock configuration's figures equal those above; its views check read 71,405
instances, 121 ports and 3 corners with 0 misses. The commits after d048598 and before the
release change documents and records only.

Release
=======

``signoff run signoff/conch_demod_lock.toml --release -j 12`` at commit 7531c68 (documents and
records only since d048598) on this build:

.. code-block:: none

   PASS  goals        14 of 14 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS conch_demod-lock: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is declared on it in the README.
