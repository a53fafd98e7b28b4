=========
Closing-9
=========

Closing-8 left 4 pins over the 0.5 ns slew limit at ss (``runs/closing-8.rst``): a311oi_1
``u_carrier._934_`` and its one load at 0.5095 ns, and ``din0[29]`` of ``u_deskew.ram1`` and
``ram3`` at 0.502 and 0.503 ns on the net of buf_8 ``wire2793``. Closing-9 adds the trim ECO
stage (``flow/eco_trim.tcl``, ``make trim``) after the slew ECO, for the two fixes that the slew
ECO does not make, and runs it and sign-off on closing-8's database.

The trim ECO
============

It takes the nets within 1% of their limit or over it on its own extraction, no more, since
every change reroutes the nets of the cells it moves (the slew ECO's second round on closing-8
changed 19 drivers and left 21 misses in place of 4). For each, worst first:

- The driver is sized up together with the drivers of those of its inputs that the larger cell
  would take over 0.475 ns; such an input driver's own inputs may not rise over 0.475 ns or their
  present slew, whichever is higher. Each resized cell gets room as in the slew ECO
  (``flow/eco_room.tcl``, the same bounds).
- Where no size serves, the loads farther from the driver than twice the median load's distance,
  and at least 100 um, go to a buf_8, placed at the nearest of the other loads or, where there is
  no room there, at steps of 20 um along the way to the far loads, up to half of it.

The changed nets are routed again as in the slew ECO, and the round is kept only where its
extraction shows it better (``flow/eco_choose.sh``).

Before routing, on closing-8's database with its extraction (a copy of the script that stops
after the placement check, at 4 threads), it made the same changes as the run below.

Closing-9: ``make trim`` and ``make signoff`` at 63c8504
=======================================================

``make trim`` (13 threads) ran on closing-8's database, every earlier stage reporting its inputs
unchanged, with the working tree that became 63c8504; the stage took 30 minutes.

- 4 nets within 1% of the limit or over it.
- ``_00744_``: a311oi_1 ``u_carrier._934_`` to a311oi_2 and nor4_1 ``u_carrier._933_``, the
  driver of its ``C1`` input, to nor4_2; 0.509 to 0.381 ns on the extracted wires.
- ``net2784``: no room for ``wire2793`` as buf_12; buf_8 ``eco_trim_far3832`` takes
  ``u_deskew.ram1.macro/din0[29]``, the one load beyond 157 um (twice the median load's distance
  from the driver), and found room with 13.2 um of moves, its own and its neighbours'.
- ``u_synth.minus_imag[9]``: sdfxtp_1 to sdfxtp_2, 0.499 to 0.274 ns.
- ``_56225_`` (0.500 ns, under the limit): no size serves and no load lies far beyond the rest;
  left.
- 7 cells moved or resized, 1 cell added, 29 nets routed again. The detailed route met no
  ``DRT-1231`` and converged to 0 violations; the new net into ``ram1``'s ``din0[29]`` broke an
  antenna rule, and two antenna rounds (11 diodes, then 7) cleared it.

========================= ========= ======== ========= ==========
Database                  Setup ss  TNS ss   Hold ff   Electrical
========================= ========= ======== ========= ==========
closing-8                 +0.164 ns 0        +0.089 ns 4
closing-9 (trim, kept)    +0.164 ns 0        +0.089 ns 0
========================= ========= ======== ========= ==========

Figures are the stage's own (``flow/eco_measure.tcl`` on ``flow/extract.tcl``'s parasitics).

``make signoff`` at 63c8504 (sign-off on 12 cores, output in ``build/signoff12``), with the
pending row for slew removed, gave
SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels, faults and record not applicable. A
first sign-off of the same database with the row still in place failed electrical on that row
alone ("nothing fails under the pending row ...: remove the row") and was stopped.

- Slew: no pin over 0.5 ns at any corner in either mode; the slowest are SRAM address pins,
  0.466 ns at ``u_symbuf.ram1.macro/addr0[4]`` at ss (``excerpts/closing-9-slew-ss.txt``). No
  capacitance or fanout miss.
- Setup +0.164 ns (func, ss; ``excerpts/closing-9-worst-setup-ss.txt``), hold +0.080 ns (shift,
  ff, ``scan_in[7]``; ``excerpts/closing-9-worst-hold-ff.txt``), port skew 0.116 ns (clk_core,
  func, ss), clock-pin slew 129.7 ps at tt.
- Routing 0 violations, opens or shorts in 69,700 signal nets; DRC 0 markers (236 rules); LVS
  clean (163,882 instances, 69,888 nets, 123 ports); antennas clean; IR 0.467% (8.4 mV) on VDD
  with the SRAMs at 10 mW, an estimate; power 161.4 mW in the workload, 81.9 mW of it in the
  SRAMs, an estimate; cell area 549,671 um2.

Every project check passed (``make checks``, reading sign-off's parasitics from
``build/signoff12``): scan chains (8, 4,863 flops) and the shift simulation, four-state start-up,
the clock check at ss, tt and ff (insertion 3.470, 1.934 and 1.298 ns; skew 0.303, 0.166 and
0.106 ns; 12 of 12 SRAM clock pins within 0.2 ns of their offsets), area (hold buffers 0.08%,
regions 63.6%, 61.1% and 56.9%) and the views.

``signoff run signoff/conch_demod.toml --release -j 10`` on the same database, with the tree of
6305a90 (63c8504's flow, closing-9's ``runs/signoff.csv`` and the empty pending list; output in
``build/signoff-release``), gave SIGNOFF PASS: 30 checks passed, the record check among them (18
figures within 2% of ``runs/signoff.csv``); frozen, rebuilt, levels and faults not applicable.
Release 1.0 is declared on these figures (README).
