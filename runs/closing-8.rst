=========
Closing-8
=========

Closing-7 left 43 pins over the 0.5 ns slew limit at ss, on ten nets, after the ECO stage's
first round; its second and third rounds were not kept. This record holds what was measured to
find the cause, two route-stage trials that were not adopted, the slew ECO stage that was
(``flow/eco_slew.tcl``, ``flow/eco_room.tcl``), and closing-8, the run of that stage and
sign-off on closing-7's ECO database.

Route-stage estimates against routed slews
==========================================

Closing-7's route-stage database (``build/groute``), read again with its global routes and
``estimate_parasitics -global_routing`` at 4 threads (a probe script outside the repository),
has 167 pins over 0.5 ns at ss on its own estimates: the route stage ends with them. Its last
repair pass leaves none, but legalization after it moves resized cells up to 33 um and
``repair_timing`` sizes up loads after it.

Against the 99 standard-cell pins over the limit on the detailed route's extraction
(``build/eco/routed_checks.txt``, closing-7's ECO stage before its repair):

================================= ============== ==================================
Route-stage estimate at or above  Pins in block  Of the 99 routed misses among them
================================= ============== ==================================
0.50 ns                           177            43
0.45 ns                           6,015          95
0.425 ns                          13,025         97
0.40 ns                           22,189         99
================================= ============== ==================================

Most routed slews are within 10 to 17% of the estimate; the largest rise is
``u_timing.u_filter._11294_``, 0.409 ns estimated and 0.58 ns routed.

Route-stage repair loop, trials 8a and 8b
=========================================

Each trial read closing-7's route-stage database at 4 threads, began an incremental global
route, and ran four passes of ``repair_design`` at a slew and capacitance margin, each followed
by legalization, counting misses at the 0.5 ns limit on route-stage estimates after each pass.

============ ============================ ================ =========== ===============
Trial        Pass 0: nets found, resized  After each pass  Worst disp. Setup ss (est.)
============ ============================ ================ =========== ===============
start        --                           167              --          -0.288 ns
8a, 10%      2,411 found, 2,275 resized,  6, 45, 5, 40     36.3 um     -0.613 ns
             112 buffers
8b, 20%      9,692 found, 9,215 resized,  2, 640, stopped  26.9 um     -10.97 ns
             476 buffers
============ ============================ ================ =========== ===============

A pass that changes a handful of cells moves the incremental global route of their nets, and
the estimates of nets nearby jump by tens of misses (8a: 4 cells resized and one buffer in pass
1, misses 6 to 45). 8b's second pass ended at -10.97 ns on estimates and was stopped. Neither
converges, so the route stage was left as it is; the misses are mended after routing instead,
where the wires are known.

The slew ECO
============

Beside the drivers of closing-7's misses the rows are full: read on its ECO database with the
fillers out, the free share of the driver's row within 10 um either side was 0 to 5% for
``u_timing.u_middle._284_``, ``u_synth._4649_`` and ``u_synth._3166_``. The ECO stage's legalizer
puts a grown cell on the nearest free sites, and with its 10 um bound it finds none there.

``flow/eco_room.tcl`` makes room instead: the cell keeps its place or moves a few sites along its
row or to a nearby row, and the cells between it and the nearest free sites are pushed along the
row, none by more than 10 um; a tap, a macro or a row end stops a push, and tie cells keep their
one-site padding. ``check_placement`` then checks the whole block. ``flow/eco_slew.tcl`` takes
every net within 5% of the limit on the extracted parasitics (all lines of the slew report
parsed, the SRAM pins with the Liberty's 40 ps limit left out as in ``flow/eco_measure.tcl``),
worst first, and gives its driver the smallest larger size that brings every pin of the net and
of the nets into the driver under 0.475 ns on those parasitics; the net's wires do not change, so
the figure holds until the moved cells are routed again. Where no size does, or no room is found,
a buffer goes beside the driver (buf_8; beside a buffer of size 6 or more, the next size up),
within 20 um and four rows. The changed nets are routed again as in the ECO stage.

On closing-7's ECO database, before routing (a script that stops after the placement check):

============================================= =============== ======== =========
Search                                        Drivers resized Buffers  Nets left
============================================= =============== ======== =========
v1: own row and one either side, 10 um;       31              14       14
buffer buf_8 within 10 um
v2 (committed): resized driver two rows       32              20       7
either side; buffer within 20 um, four rows
============================================= =============== ======== =========

of 59 nets within 5% of the limit. v1 ran as a make stage into its detailed route and was
stopped when v2 was ready; v2 ran once as a single round and was stopped when the stage became
up to three rounds (``flow/eco_rounds.sh``), so neither has a routed figure. The nets that v2
leaves are drivers beside a macro edge or between taps with no free site on any row within
reach (``load_slew3727``, ``wire2793``, ``wire650``, ``wire2485``), and three whose slew was
already under the limit.

Detailed routing in the ECO rounds
==================================

Every ECO round since closing-6 has stopped once on ``DRT-1231``, a flop's ``RESET_B`` in
``u_synth.g_branch[3]`` without an access point (closing-7: ``upper_history[45]`` in round 1,
``[78]`` in rounds 2 and 3, and ``[78]`` again in the slew ECO's first round). The retry's first
iteration counts 29,389 violations, as many as the detailed route stage's first (28,658): the
retry routes the whole block again, which is most of each round's hour. The routed databases
that the rounds keep are such full routes. This was read from the logs; the cause of the missing
access point was not looked into.

Slew-trial-8a: the first routed round
=====================================

``make slew`` at a7c68ac (v2, up to three rounds, 13 threads) on closing-7's ECO database: 32
drivers sized up and 20 buffers added, 143 cells moved or resized, 441 nets routed again. The
route stopped once on ``DRT-1231`` and then routed the whole block, ending with 1,173 violations
in the router's own count, then an antenna round. On its extraction:

================ ========= ======== ========= ==========
Database         Setup ss  TNS ss   Hold ff   Electrical
================ ========= ======== ========= ==========
closing-7's ECO  +0.152 ns 0        +0.090 ns 43
slew-trial-8a    -1.419 ns -6.625   +0.089 ns 17
================ ========= ======== ========= ==========

Of closing-7's 43 misses only two were left, ``din0[29]`` of ``u_deskew.ram1`` and ``ram3`` on
``wire2793``'s net, whose driver had found no room; the other 15 were new. Nine lay on cells that
a fix had moved far: nor2_2 ``u_timing.u_time._2718_`` (22.5 um with the neighbours it pushed,
2.22 ns and 0.13 pF routed, and the setup miss), the buffer beside ``u_timing.u_time._2709_``
(33.2 um, 1.10 ns) and xor2_4 ``u_synth._2994_`` (13.8 um, 0.53 ns). Four lay on the output of
flop ``u_synth.minus_imag[9]``, pushed 4.6 um (0.71 ns), and two on the net of
``u_synth.g_branch[3].u_branch._805_``, which had found no room (0.484 ns before, 0.500 ns
after). The round was not kept. Since then a fix may move its cell and the neighbours it pushes
12 um in all, and a buffer 30 um (f34854a), and the stage runs two rounds. A ``make signoff`` that a
background script started on that stage's result, the unchanged closing-7 database, was stopped
before it reported anything, since it could only repeat closing-7.

Closing-8: ``make slew`` and ``make signoff`` at f34854a
=========================================================

``make slew`` at f34854a (13 threads) ran on closing-7's ECO database; every stage before it
reported its inputs unchanged. The stage took 73 minutes.

=========================== ========= ======== ========= ========== =========================
Round                       Setup ss  TNS ss   Hold ff   Electrical Kept
=========================== ========= ======== ========= ========== =========================
closing-7's ECO database    +0.152 ns 0        +0.090 ns 43         --
round 1                     +0.164 ns 0        +0.089 ns 4          repaired
round 2, on round 1's       +0.165 ns 0        +0.089 ns 21         routed (round 1's stays)
=========================== ========= ======== ========= ========== =========================

- Round 1: 59 nets within 5% of the limit; 30 drivers sized up, 18 buffers added, 11 nets left
  (no size or room within the bounds), 114 cells moved or resized, 368 nets routed again. The
  route stopped once on ``DRT-1231`` (``upper_history[78]``) and routed the whole block again
  (29,884 violations in its first iteration, 981 in the router's count at its end), then one
  antenna round. The 4 misses left: ``u_carrier._934_`` and its load at 0.51 ns, which had not
  been among the 59, and ``din0[29]`` of ``u_deskew.ram1`` and ``ram3`` at 0.50 ns.
- Round 2: 14 drivers sized up, 5 buffers, 9 nets left. Its route met no ``DRT-1231`` and
  converged to 0 violations incrementally; the round took 17 minutes, round 1 56. It put a buffer
  beside ``u_carrier._934_`` (a311oi_1), whose net then read 0.57 ns, and new misses at
  0.53 to 0.55 ns came out on nets it had rerouted, 21 in all, so it was not kept.

``make signoff`` at f34854a (sign-off on 12 cores, 30 minutes; then the project's checks) on
round 1's database gave SIGNOFF OPEN, 28 checks passed, electrical open:

- slew at ss, func and shift: 4 pins, ``u_carrier._934_/Y`` and ``u_carrier._935_/B``
  0.5095 ns, ``u_deskew.ram3.macro/din0[29]`` 0.5027 ns, ``u_deskew.ram1.macro/din0[29]``
  0.5022 ns (``excerpts/closing-8-slew-ss.txt``); none at tt or ff; no capacitance or fanout
  miss.
- setup +0.164 ns (func, ss; ``excerpts/closing-8-worst-setup-ss.txt``), hold +0.080 ns (shift,
  ff, ``scan_in[7]``; ``excerpts/closing-8-worst-hold-ff.txt``), port skew 0.115 ns (clk_core,
  func, ss), clock-pin slew 129.7 ps at tt.
- routing 0 violations, opens or shorts in 69,699 signal nets; DRC 0 markers (236 rules); LVS
  clean (163,879 instances, 69,887 nets, 123 ports); antennas clean; IR 0.467% (8.4 mV) on VDD
  with the SRAMs at 10 mW, an estimate; power 161.4 mW in the workload, of which 81.9 mW in the
  SRAMs, an estimate; cell area 549,597 um2.

The router's own count of 981 violations at the end of round 1 is not in the layout: sign-off's
routing check, DRC and LVS on the same database and its GDS find none.

Every project check passed (``make checks``): scan chains (8, 4,863 flops) and the shift
simulation, four-state start-up, the clock check at ss, tt and ff (insertion 3.469, 1.933 and
1.298 ns; skew 0.303, 0.166 and 0.106 ns; 12 of 12 SRAM clock pins within 0.2 ns of their
offsets), area (hold buffers 0.08%, regions 63.6%, 61.1% and 56.9%) and the views (0 misses over
121 ports and 3 corners).

What is left
============

- ``u_carrier._934_``: a311oi_2 brings its net to 0.381 ns on round 1's extraction, but its
  larger inputs take the net into ``C1`` from 0.434 to 0.563 ns, and a311oi_4 to 0.843 ns (a
  probe script at 2 threads, outside the repository). The stage sizes one driver at a time and
  takes no size that pushes an input net over 0.475 ns, so it left the net in round 1 and
  buffered it in round 2, which made it worse. The driver of ``C1`` is nor4_1
  ``u_carrier._933_`` with this one load; with a311oi_2 and nor4_2 together, the same probe reads
  0.381 ns on the net, 0.408 ns into ``C1`` and at most 0.415 ns into the nor4_2's inputs, all
  under 0.475 ns. A fix that sizes a driver together with the driver of an input it overloads
  would close it, room permitting; it was not tried in a routed round.
- ``wire2793``'s net: 26 loads, 24 of them antenna diodes between (671, 680) and (756, 639), and
  the ``din0[29]`` pins of ``u_deskew.ram3`` at (754, 694) and ``ram1`` at (754, 408), 0.148 pF
  in all, 0.111 pF of it wire. No row within reach of the buf_8 has room for a buf_12 or a
  buffer. The diodes alone are 24 fF of it; they came from antenna repairs in the route stage,
  the ECO stage and its rounds (``ANTENNA_460`` to ``470``, ``1155`` to ``1165``, ``1297``,
  ``1387``), and whether the net still needs them all was not checked. Taking diodes off and
  letting antenna repair put back only those needed, or a buffer at the diode cluster taking the
  branch to ``ram1``, would lighten the net; neither was tried.
- Routing again after ``DRT-1231`` costs most of an hour a round and moves slews on nets that the
  round did not change.
