======================================================
Release 1.2: clock power and insertion recovery ECO
======================================================

Release 1.2 spends less on the core clock network and wins back insertion margin. The function is
release 1.1's and does not change. It is made as an ECO on 1.1's routed database, so the frozen
RTL, constraints and flow scripts, and 1.1's ECO scripts, stay as they are and ``make`` still
rebuilds 1.0.1 and 1.1 from them. The one change to 1.1's sources is a note in its patched
interface (``eco/lock/01-spec.patch``) that CR_LOCK can toggle while the loops acquire, a
document alone, so 1.1's layout does not change. This document gives the measurements that the
change rests on, the change itself with the reason for each kind of cell that goes or changes, the
goals set before the run of record, and how the ECO reaches the layout.

Where 1.1 stands
================

1.1 meets every target, but its ``clk_core`` tree reaches 3.470 ns of insertion at ss, 30 ps
under the specification's 3.5 ns and 0.17 ns over the plan's own 3.3 ns budget (``doc/plan.rst``,
clocking). It gets there by padding. Each gate drives a ``clkbuf_16`` root and ``clkbuf_16``
leaves of at most 20 flops. The balance step of the clock tree stage then put ``clkbuf_4``
buffers between each early gate and its root, one a round, until the tree's middle arrival at ss
came within 0.15 ns of the latest tree's middle. So every tree but one is padded, and a padded
tree with a wide spread sets the latest arrival. On 1.0.1, ``flow/report_clock_padding.tcl``
found 4,647 of the 4,811 ``clk_core`` registers behind balance buffers, and 1.1 keeps that tree
and adds 45 registers on its leaves. The latest register (``u_timing.u_filter.fold[2][63]``) is
behind three buffers.

Measurements
============

Every figure in this section is from 1.1's final database (``build/lock/repair``) with the
parasitics that its sign-off run extracted (lock record 2) and, for power, the workload activity
that the same run simulated. The power breakdown is the project's own calculation with OpenSTA
(``eco/clock/measure_power.tcl``). It reads the same database, typical parasitics, port loads and
activity as sign-off's power check, with the SRAMs' own typical views, and gives 0.13 mW more
than sign-off for the clock network and 0.15 mW more for all cells. The tree tables come from
``eco/clock/measure_clock.tcl``. ``make clock_tables`` makes them again for 1.1 and 1.2 and writes
them to ``doc/eco_clock_tables.rst``, which is included at the end of this document.

Power
-----

Sign-off gives 162.04 mW for 1.1 in the workload (``power_mw``). That figure holds every
instance's internal, switching and leakage power at tt, and the six SRAMs at 81.90 mW, of which
21.9 mW come from their typical views under the workload and 60 mW are the 10 mW a macro that the
configuration adds as an estimate. Of the rest, sign-off puts 11.06 mW in the clock network
(``clock_power_mw``), 21.00 mW in the registers (``sequential_power_mw``) and 48.09 mW in the
combinational logic (``combinational_power_mw``).

``clock_power_mw`` counts every cell whose output carries a clock: the trunk and tap inverters,
the gates, the balance and trim buffers, the roots and leaves, the SRAM branch cells and the
``clk_reg`` tree. Each cell's switching power is that of the net it drives, so the register and
SRAM clock pins' capacitance is counted there, in the leaves' and the SRAM pin buffers' share.
The registers' own internal power on each clock edge is in ``sequential_power_mw``.

============================== ===== ========= ========= =========
Cells (1.1)                    Count Internal  Switching Total, mW
============================== ===== ========= ========= =========
tree leaves (clkbuf_16)        303   3.478     3.994     7.472
tree roots (clkbuf_16)         43    0.526     1.071     1.597
tap inverters                  8     0.064     0.404     0.469
balance buffers (clkbuf_4)     99    0.307     0.157     0.464
trunk inverters                4     0.032     0.290     0.322
SRAM pin buffers (clkbuf_16)   12    0.174     0.097     0.271
always-open gates              32    0.209     0.034     0.244
SRAM trim buffers (clkbuf_4)   30    0.111     0.044     0.155
SRAM branch gates              12    0.079     0.015     0.094
RTL clock gates                11    0.044     0.006     0.050
clk_reg tree and delay cells   10    0.030     0.024     0.053
clock network                  564                       11.191
============================== ===== ========= ========= =========

The leaves take two thirds of the clock network, and half of that is their own internal power,
which grows with the cell's size. The balance and trim buffers take 0.62 mW. The gated trees of
the synthesis bank run at a small fraction of the clock's activity, so their cells cost little
whatever their size. The data path is the larger share: 48 mW of combinational logic against
11 mW of clock network. Data-path cells are not resized in this release, and they are the next
recovery.

Trees
-----

There are 43 gated trees (32 always-open gates and 11 RTL gates) and 12 SRAM branches. A tree
of 150 flops has 8 leaves of 18 or 19 flops, leaf nets of about 20 to 65 fF and a root net of
about 70 to 110 fF at ss (``doc/eco_clock_tables.rst`` gives every tree). Without its padding, a
tree's latest flop arrives at ss between 2.47 ns and 3.11 ns, except one.

That one, ``u_synth.u_stage1_gate.u_cell``, sets the balance target. It is the only unpadded tree
and its middle arrival at ss (3.318 ns) is the target that every other tree was padded to. It is
slow for three reasons, all of them load:

* Its 164 flops are spread over 16 leaves under one root, where every other tree has at most 8.
  The root drives 16 ``clkbuf_16`` inputs (118 fF of pins) over a 208 um spread and takes
  0.653 ns at ss, against 0.35 to 0.45 ns elsewhere.
* The gate stands 270 um from the root (Manhattan), so it drives the root through a long wire and
  takes 0.60 ns at ss, against 0.33 to 0.37 ns for a gate beside its first balance buffer.
* Its leaves carry 10 or 11 flops each, so they are as fast as any, and do not make up for it.

Below it, the next slowest trees without padding are ``clk_core_free_30`` (3.11 ns) and
``clk_core_free_23`` (3.02 ns). Both sit under the east tap ``clk_core_tap_east_3_1``, the
latest tap (1.73 ns at ss against 1.60 ns for the west taps), and their roots drive leaves spread
over 380 um and 290 um.

Smaller cells and the clock-pin slew
------------------------------------

Each leaf and root was tried smaller in place, with its nets keeping their extracted wires. The
clock-pin slew at tt is the bound. With ``clkbuf_8`` leaves the worst flop clock-pin slew at tt
would be 210 ps (``clk_core_free_29``, a leaf of 22 flops), and 226 of the 303 leaves stay under
130 ps, 20 ps inside the 150 ps limit to allow for their new routes. With ``clkbuf_4`` leaves it
would be 356 ps, and only leaves of a few flops stay under the limit, so ``clkbuf_4`` leaves are
not used. A ``clkbuf_8`` root leaves the flops' slew as it is, but its tree 0.08 to 0.16 ns later
at ss and its leaves' input slew higher, so a root shrinks only where its leaves' input slew at
tt stays under 130 ps too.

The change
==========

The ECO keeps the trunk, the taps, the gates and the tree structure of 1.1, and changes only the
cells between each gate and its flops, the SRAM trim buffers, the ``clk_reg`` root and the place
of the slowest tree's gate. It
balances every tree on its latest flop instead of its middle, at a lower target.

Target
  The target at ss is the latest flop of the slowest tree, in its fastest sizes and with no
  padding, leaving out the tree that is split. On 1.1 that is ``clk_core_free_30`` at 3.093 ns.

The slowest tree's root is split and its gate moves to the roots
  ``u_synth.u_stage1_gate.u_cell``'s 16 leaves are halved along the longer side of their spread,
  and the half further from the root moves to a second ``clkbuf_16`` root at its centre, on the
  same gate net. Each root then drives 8 leaves, as in every other tree, and its eligible leaves
  shrink as below. The gate moves from 270 um away to the centre of its two roots, so that it
  drives two short wires in place of one long one. On clock trial 1, which split the root but
  left the gate where it stood, the gate took 0.67 ns at ss into the two roots over its long wire,
  each root still took 0.51 ns on the slow edge it gave them, and the tree landed 0.17 ns later
  than planned, at 3.207 ns, where it set the latest arrival (``runs/clock-trial-1.rst``, review
  finding C1). The gate's enable and scan enable nets are routed again with it, and its clock
  input stays on its tap's net, which is routed again with the trunk's rule. It is the only
  released cell that the ECO moves.

Balance buffers are taken out
  Every ``clk_core_delay_*`` buffer goes (99 cells). They were placed to match middles against a
  target that the split removes, and they carry 0.46 mW.

Leaves shrink where the slew allows
  A leaf becomes ``clkbuf_8`` where the flops' clock-pin slew at tt stays under 130 ps with the
  smaller cell. It saves about half of the leaf's internal power and loads its root with 3.9 fF
  in place of 7.4 fF.

Roots shrink where the leaves allow
  A root becomes ``clkbuf_8`` where its leaves' input slew at tt stays under 130 ps.

Each tree takes the cheapest sizes that reach the window, then pads
  For each tree the plan takes, in order of the power they save, smaller leaves and root, smaller
  leaves alone, a smaller root alone, or 1.1's sizes, and with each the whole number of
  ``clkbuf_4`` balance buffers (about 0.22 ns at ss each) that keeps its latest flop at or under
  the target. It keeps the first that puts the latest flop within 0.15 ns of the target, or else
  the one that comes nearest. Drive is traded for padding this way: a tree with room under the
  target spends it on smaller cells before it takes a buffer. New balance buffers stand beside the
  gate, as the old ones did (``clk_eco_pad_*``).

SRAM pins keep their offsets
  The mean flop arrival moves earlier, so each SRAM clock pin keeps as many of its ``clkbuf_4``
  trim buffers as put it nearest its planned offset from the new mean (``doc/clock_schedule.rst``)
  at the worst of ss, tt and ff. The rest are taken out.

clk_reg keeps its match
  In shift mode one scan clock drives both trees. ``clk_reg``'s mean arrival at ss is brought back
  to just under ``clk_core``'s new mean by taking out root delay cells (``clk_reg_delay_*``), the
  set that lands nearest 0.05 ns under it.

clk_reg's root wire takes the trunk's spacing
  The net from ``clk_reg``'s last delay cell into ``clkbuf_0_clk_reg`` took 10 fF of coupling
  from the lock ECO's wires (+0.069 ns on ``clk_reg``'s mean at ss). It takes the
  ``clock_trunk`` rule (twice the spacing on met3 and met4), so that later wires cannot move it.

Every net that the ECO changes is marked as a clock net, so that the incremental global route
gives it the clock layers (met3 and met4) as the flow does, and the trunk's nets keep their rule.
Data-path cells are not resized. Hold and setup are repaired afterwards only on paths that miss, which are
paths whose launch or capture arrival moved, by new buffers alone: a released cell that repair
sizes goes back to its routed master.

``eco/clock/plan.py`` makes these choices from measurements of the released database
(``make clock_plan``) and writes them as a plan, one line a cell, with the arrival it predicts for
each tree at ss, tt and ff (``build/clock/plan/predicted.tsv``).

Goals
=====

The goals in ``signoff/conch_demod_clock.toml`` were derived from the plan and the first trial
(``runs/clock-trial-1.rst``) before the run of record. Trial 1's own sign-off gave 43 cells
added, 115 removed, 193 resized, 0 moved, 487 nets rerouted, 160.60 mW and 9.63 mW of clock
network, inside every goal.

================ ======== ==================================================================
Figure           Goal     Derivation
================ ======== ==================================================================
cells_added      <= 150   at most two balance buffers for each of the 43 trees and one new
                          root (87), with 63 for repair buffers and antenna diodes; the
                          trial added 41 clock cells and 2 hold buffers
cells_removed    <= 134   every balance buffer (99), SRAM trim buffer (30) and clk_reg
                          delay cell (5); the trial took out 115
cells_resized    <= 346   every leaf (303) and root (43); the trial resized 193 and repair
                          resized none
cells_moved      <= 1     every released cell is locked where it stands, but the split
                          tree's gate, which moves to its roots
nets_rerouted    <= 700   the nets below the 43 gates (about 390), the SRAM branches and
                          clk_reg's root chain (about 30), the new pads' nets (up to 87) and
                          two nets for each repair buffer
power_mw         <= 161.0 1.1's 162.04 mW less at least 1 mW. The project's own calculation
                          on the trial's extraction, with 1.1's activity, gave 1.45 mW less
                          in the clock network; the new cells' activity is only known once
                          sign-off simulates the new netlist, so 0.45 mW is kept in hand
clock_power_mw   <= 10.06 1.1's 11.06 mW less the same 1 mW, since the data path does not
                          change
================ ======== ==================================================================

The ECO stage
=============

The stages are make targets in ``eco/clock/clock.mk``, each rerun only when the content of its
inputs changes.

``make clock_extract``
  extracts 1.1's final database at the max, nominal and min RC rules
  (``eco/clock/extract.tcl``), for ss, tt and ff.

``make clock_plan``
  runs ``eco/clock/measure_clock.tcl`` on the released database at ss, tt and ff, with all leaves
  as ``clkbuf_8`` at tt, then with the eligible leaves, the roots and both smaller at each corner,
  and ``eco/clock/plan.py`` on the results (``eco/clock/plan.sh``). The plan lists each cell that
  goes, changes or is added, and the predicted arrivals of every tree.

``make clock_eco``
  carries out the plan on 1.1's database (``eco/clock/clock_eco.tcl``). It finds every cell by
  name from the plan and checks that each changed net carries a clock, takes the fill out, locks
  every released cell, legalizes only the new ones, gives every changed net the clock layers and
  new guides, and routes them with ``eco/lock/lock_route.tcl``, 1.1's route script, which restarts
  from the saved database on ``DRT-1231``.

``make clock_repair``
  extracts the ECO's database, repairs hold (with delay cells) and then setup where a path misses
  by its margin, holding every clock net, puts any released cell that repair sized back to its
  routed master, and routes the new buffers' nets the same way (``eco/clock/clock_repair.tcl``).

``make clock_gds``, ``make clock_views``, ``make clock_checks``, ``make clock_signoff``
  write the GDS and the hand-off views of 1.2 and run sign-off and the project checks on them,
  as for 1.1.

Sign-off and targets
====================

``signoff/conch_demod_clock.toml`` includes the locked limits unchanged and points at 1.1's
design and reference synthesis, since the function is 1.1's, and at 1.2's database and GDS. Its
``[frozen]`` table starts from 1.1's final database and keeps the pins, their order, the outline
and the place of every released cell. The only exceptions are the cells that the plan takes out
(``clk_core_delay_*``, ``clk_core_trim_*``, ``clk_reg_delay_*``), each with the reason that it
leaves the clock network.

The release's own targets are checked on sign-off's parasitics by ``flow/check_clocks.tcl`` at
each corner and by ``eco/clock/check_targets.py`` on its reports (``make clock_checks``):

============================================ =================
Target                                       Limit
============================================ =================
clk_core insertion at ss                     3.3 ns
skew among unscheduled sinks                 0.6 ns (0.3 planned)
SRAM clock pins against the planned offsets  0.2 ns, ss, tt, ff
clock-pin slew at tt (sign-off)              150 ps
============================================ =================

Every target of 1.1 still holds on the ECO's database, and sign-off and the project checks judge
them there as for 1.1.

Results
=======

Clock record 1 (``runs/clock-record-1.rst``) is the run of record: ``make signoff`` at 1e70d63,
on the database of clock trial 2 (``runs/clock-trial-2.rst``). Sign-off gave SIGNOFF PASS with
30 checks, the goals among them, and every project check passed, the release's clock targets
too. The figures below are sign-off's and the project clock check's on sign-off's parasitics.

============================================ =========== ===========
Figure                                       1.1         1.2
============================================ =========== ===========
clk_core insertion, ss / tt / ff (ns)        3.470 /     3.111 /
                                             1.934 /     1.748 /
                                             1.299       1.177
clk_core mean flop arrival at ss (ns)        3.295       2.993
skew, unscheduled sinks, ss / tt / ff (ns)   0.303 /     0.243 /
                                             0.163 /     0.134 /
                                             0.105       0.088
SRAM pins, worst distance from plan (ns)     0.141       0.115
clk_reg mean less clk_core mean at ss (ns)   +0.098      -0.038
flop clock-pin slew at tt, worst (ps)        134.0       134.0
clock network power (mW, ``clock_power_mw``) 11.06       9.63
power in the workload (mW, estimate)         162.04      160.61
setup at ss / hold at ff, worst (ns)         +0.163 /    +0.146 /
                                             +0.082      +0.092
cells added, removed, resized, moved         562, 0,     42, 115,
                                             0, 0        193, 1
nets rerouted                                813         477
============================================ =========== ===========

The clock network costs 1.43 mW less (13%), in the workload's 162 mW of which 82 mW are the
SRAMs' estimate: 0.98 mW in the leaves, 0.24 mW in balance buffers, 0.18 mW in the roots and
0.06 mW in the SRAM trims, by the project's own calculation. Insertion at ss is 0.36 ns shorter
and now 0.19 ns under the plan's 3.3 ns budget. The mean moved 0.30 ns earlier at ss, and every
tree moved with it, so setup lost 0.017 ns and hold gained 0.010 ns. The SRAM pins moved with the
mean and stay on their planned offsets. ``clk_reg``'s mean now lies 0.038 ns before
``clk_core``'s at ss, 0.035 ns at tt and 0.034 ns at ff, so in shift mode the scan clock reaches
the two trees within 0.04 ns of each other on the means. The data path was not touched, so the
next recovery is there (48.1 mW of combinational logic).

.. include:: eco_clock_tables.rst
