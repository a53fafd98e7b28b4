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
