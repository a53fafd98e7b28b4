=============
Release 1.0.1
=============

Release 1.0 rests on stages made at three commits: closing-7's stages up to the ECO stage at
de7212e, the slew ECO at f34854a, and the trim ECO and sign-off at 63c8504. Release 1.0.1 changes
the flow's form only and shows, with one ``make signoff`` from an empty build folder at one
commit, that the design it builds is the same.

The cleanup (f8ff63e)
=====================

- ``flow/eco_common.tcl`` holds what the three ECO stages (``flow/eco.tcl``, ``eco_slew.tcl``
  and ``eco_trim.tcl``) had each copied: the session start on the routed database with its
  extracted parasitics, the orientation check, the buffer removal, the slew report reading, the
  collection of changed nets, the guide and access-point retries of the detailed route, the
  antenna rounds and the write-out. The commands are the same, in the same order.
- ``flow/eco_round.sh`` runs one round of any of the three stages, and ``flow/eco_rounds.sh``
  chains the rounds. The ECO stage's rounds now stop at the first round that keeps the database
  it was given, as the slew ECO's did. On closing-7 the ECO stage's second round was not kept,
  and its third, which started from the same database, repeated it (same DEF).
- The ECO scripts' comments keep short labels and the hazards. The run history they told is in
  the run records (closing-5 to closing-9).
- ``flow/gds.py`` writes the GDS without the time stamps in its header.

Before the run, a round of the refactored trim ECO on closing-8's database (at 3 threads) read
the same four nets and made the same changes as closing-9's trim round (3 cells sized, 1 buffer,
29 nets routed again); it was stopped in its antenna round's detailed route, so its DEF was not
compared.

Recorded now, changed later
===========================

These three were read on closing-9's final database, which is bit for bit the database that
1.0.1's run rebuilt (below). Changing any of them changes the routed database, so they wait for
the next job that routes.

DRT-1231
--------

Every ECO round of closing-7 to closing-9 stopped once with DRT-1231 on ``RESET_B`` of
``u_synth.g_branch[3].u_branch.upper_history[78]`` (five rounds) or ``upper_history[45]`` (three
rounds), both sdfrtp_1 flops that no ECO touched::

  [ERROR DRT-1231] Pin u_synth.g_branch\[3\].u_branch.upper_history\[78\]$_DFF_PN0_/RESET_B does not have access point

``RESET_B`` of sdfrtp_1 is a met1 bar 0.14 um high and 3.7 um long across the middle of the cell,
with an li1 and mcon port at each end. In the routed database (the DEF of the trim ECO, read by
script around the bar):

- upper_history[78] (at 617.78, 456.96, N): every met2 track over the bar (x 624.45 to 627.21)
  carries a vertical wire of another net (``net2392``, ``net1465``, ``_18456_``, and the clock leaf
  ``u_synth_g_branch_3__u_branch_u_upper_gate_gated_clk_leaf_6_net``), a met1 wire of
  ``upper_history[54]`` crosses the cell 0.16 um below the bar, and the flop's own scan data
  (``lower_history[78]`` on ``SCD``) enters on met1 and a via right above it. ``RESET_B`` itself
  (``net2393``) was reached on met1 at the bar's short vertical stub.
- upper_history[45] (at 631.58, 443.36, FS): the same pattern. Its own scan data
  (``upper_history[21]``) crosses the whole cell on met1 0.6 um from the bar, and other nets'
  met2 wires stand over it at x 637.79, 639.63, 640.09 (a clock leaf) and 641.01.

The first route computes access points on the empty layout, where the bar has room. An
incremental route computes them again with the routed wires in place, and for these two pins
every candidate is blocked. The ECO stages' retry took the wires off every net of the cell, the
flop's own scan data among them, after which the pin had access again. But the retry ran in the
same session as the detailed route that had stopped, and that route then counted the whole
block's wiring as violations: on closing-8's slew ECO the first attempt read 981 violations when
it stopped, and the retry's first pass 29,884 over every layer, so it rerouted most of the block
(``runs/closing-8.rst``). That is where the hour of each such round went, and why slews moved on
nets the round never touched.

What would be tried next: the lock ECO's route (``eco/lock/lock_route.tcl``) ends the session on
DRT-1231 and starts a fresh one from the database saved before the detailed route, with the wires
of the blocked cell's nets removed before the first detailed route. The 1.0 ECO stages could do
the same, or take the two flops' nets off before their first detailed route.

Clock insertion
---------------

``flow/report_clock_padding.tcl`` traces every clk_core register's clock branch back to the pin
on sign-off's parasitics and adds up the delay of the balance buffers (``clk_core_delay_*``, the
clkbuf_4 that the clock tree stage puts ahead of early trees):

====== ============ ================== ============== ===================================
Corner Latest (ns)  Of it, padding     Mean padding   Registers behind padding
====== ============ ================== ============== ===================================
ss     3.470        0.706 (3 buffers)  0.507 ns       4,647 of 4,811
tt     1.934        0.376              0.271 ns       4,647 of 4,811
ff     1.298        0.246              0.178 ns       4,647 of 4,811
====== ============ ================== ============== ===================================

The latest register at every corner is ``u_timing.u_filter.fold[2][63]``, behind the trunk to
``clk_core_tap_east_0_1`` (1.601 ns at ss), the always-open gate ``clk_core_free_18``
(1.934 ns), three balance buffers (to 2.640 ns), and the gate's root and leaf clkbuf_16 (3.044
and 3.461 ns). The balance brings every tree's middle arrival to within about 0.15 ns of the
latest tree's, in whole clkbuf_4 steps of about 0.23 ns at ss, and a padded tree whose leaves
spread wide then sets the latest arrival. About 0.5 ns of the mean insertion at ss is padding. A
change that adds clock sinks has 30 ps. What would be tried next: balance on each tree's latest
leaf rather than its middle, with a finer last step (clkbuf_1 or a shorter wire) where a whole
clkbuf_4 overshoots.

Antenna diodes on ``net2784``
-----------------------------

The net of buf_8 ``wire2793`` (``net2784``) has 27 pins: the buffer's output, two loads
(``eco_trim_far3832/A`` and ``u_deskew.ram3.macro/din0[29]``) and 24 ``diode_2`` cells that
successive antenna repairs added while the net still ran 323 um to ``ram1``. The trim ECO moved
that far load to its own buffer, so most of the 24 may no longer be needed. They were left,
because removing them reroutes the net. What would be tried next: take the diodes off and rerun
``check_antennas`` on the next routed database.

The run from an empty build folder
==================================

``make signoff`` started at f8ff63e at 05:45 with ``build/`` an empty folder, at the pinned
thread counts. It did not have the machine alone: the lock ECO's development runs (at 2 to 4
threads) and a trial of the refactored trim ECO (3 threads, until 07:03) ran beside it, so its
stage times are longer than the 3 h 44 min that a run of ff85f6a took alone. Stage times so far:
synthesis 123 s, floorplan 8 s, placement 1,560 s, clock tree 421 s, global route 2,184 s,
detailed route 4,607 s, ECO stage 7,910 s. The ECO stage's first round was kept with
closing-7's figures (102 electrical misses to 43, setup +0.152 ns, hold +0.090 ns on its own
extraction); its second round read 47 misses and +0.106 ns, was not kept, and the rounds stopped
there, where closing-7 ran a third that repeated the second.

The databases compare by checksum with those of closing-7 to closing-9 (``b3``):

========================================= ==================================== =========
File                                      MD5                                  Same
========================================= ==================================== =========
``build/synth/conch_demod.v``             e0291c6359ba2622f76218eb61045c6c     yes
``build/final/conch_demod.odb``           691693256856671520775db80179830b     yes
``build/eco/conch_demod.def``             7ff8d6cb4a91d95bbcab1372974f6215     yes
========================================= ==================================== =========

The slew ECO stage took 5,730 s and the trim ECO stage 2,289 s, GDS 54 s; sign-off, the
project checks and the views followed, and ``make signoff`` ended at 13:27 with exit 0.

========================================= ==================================== =========
Final file                                MD5                                  Same
========================================= ==================================== =========
``build/trim/conch_demod.def``            ae5ed1712d8fad833f53bfcfd729164f     yes
``build/trim/conch_demod.v``              4fe3482df815fa78a8d88a0f4230f4ab     yes
``build/gds/conch_demod.gds``             362d526895863a8f7414fbd9419f24f3     new
========================================= ==================================== =========

The final DEF and netlist equal the checksums of release 1.0's database, so the cleanup changed
nothing that the flow builds. The GDS now has no time stamp, and its checksum is the first that
can be recorded with a release.

Sign-off (``signoff run ... --record``, 12 cores): SIGNOFF PASS, 29 checks passed; frozen,
rebuilt, levels, faults and record not applicable. Every figure equals closing-9's: setup
+0.164 ns, hold +0.080 ns, power 161.4 mW (81.9 mW of it in the SRAMs: 21.9 mW from their
typical views and 60 mW added at the specification's 10 mW a macro, an estimate), cell area
549,671 um2, wire length 1,948 mm. ``runs/signoff.csv`` was rewritten by ``--record`` and came
out unchanged. Every project check passed: scan chains and the shift simulation, four-state
start-up, the clock check at ss, tt and ff (against the plan's offsets, the check of e019b03
run on this database), area, and the views read back with 0 misses over 121 ports and 3 corners.

The run's stage times are not those of a run alone (see above); the 3 h 44 min of ff85f6a's
run alone remains the best figure for a ``make signoff`` from empty.

``signoff run signoff/conch_demod.toml --release`` on this build, with the tree of 09e2b45 (flow
and configuration of f8ff63e, the clock check of e019b03), gave SIGNOFF PASS: 30 checks passed,
the record check among them (18 of 18 figures); frozen, rebuilt, levels and faults not
applicable. Release 1.0.1 is declared on it.

Second rebuild from empty
=========================

The build folder was empty again at the start of the next working session, so ``make gds`` ran
from empty at commit 85ff4d1, whose flow is f8ff63e's, alone on the machine but for the lock
trials at 2 to 3 threads. Its stage times: synthesis 116 s, floorplan 8 s, placement 1,266 s,
clock tree 309 s, global route 2,158 s, detailed route 3,257 s, ECO stage 7,668 s, slew ECO
4,922 s, trim ECO 2,037 s and GDS 60 s. Every checksum of the table above came out the same:

========================================= ==================================== =========
File                                      MD5                                  Same
========================================= ==================================== =========
``build/synth/conch_demod.v``             e0291c6359ba2622f76218eb61045c6c     yes
``build/final/conch_demod.odb``           691693256856671520775db80179830b     yes
``build/eco/conch_demod.def``             7ff8d6cb4a91d95bbcab1372974f6215     yes
``build/trim/conch_demod.def``            ae5ed1712d8fad833f53bfcfd729164f     yes
``build/trim/conch_demod.v``              4fe3482df815fa78a8d88a0f4230f4ab     yes
``build/gds/conch_demod.gds``             362d526895863a8f7414fbd9419f24f3     yes
========================================= ==================================== =========

Sign-off and the project checks were not run again on this build.
