=========
Closing-5
=========

Closing-5 is ``make signoff`` in a clean clone of the repository at the pinned thread counts
(8, 13 for routing, 12 for sign-off), in a build folder of its own. Its stages up to detailed
routing ran at 90738b0 and came out bit for bit equal to closing-4's (synthesis netlist, the
tree, global-route and routed databases compared by checksum), so closing-4's flow repeats. The
ECO stage was then rebuilt over five starts of the same clone, each at the commit named below,
and the sign-off ran at 71cd295, whose change from 9e0b332 was the row in ``signoff/pending``.
Commit fadad0b, between, stopped at once: ``detailed_placement -max_displacement`` takes whole
microns (``STA-0574`` on 2.72).

The ECO stage
=============

Closing-3 and closing-4 kept their routed databases because the ECO's route stopped
(``DRT-0352``, "Input route guides are congested"). A trial on closing-4's ECO inputs, counting
the guides marked congested after each step, found none after the ECO's incremental global
route and after its first detailed route; ``repair_antennas`` then marked every guide of the 9
nets that it rerouted (328 guides), and the detailed router refused them. The ECO now makes
those guides again without the mark and routes on; the trial routed them to 0 violations.

With its route running, the ECO's repair turned out worse than the routed database on a second
extraction, for a second cause: the cells that it sized up did not fit where they stood.

========================= ========= ============ ========== ========== ========= ===========
Start                     Commit    Setup ss     TNS ss     Hold ff    Electrical Kept
========================= ========= ============ ========== ========== ========= ===========
routed database           --        +0.317 ns    0          +0.070 ns  102       --
every unchanged cell      (trial)   -2.704 ns    -39.6      +0.087 ns  125       routed
locked (trial, 6 threads)
cells within 20 um of a   2ef1c79   -1.777 ns    -26.9      +0.077 ns  207       routed
resized cell free
resized cells bounded to  dedd5d3   +0.345 ns    0          +0.089 ns  65        repaired
10 um, else sent back
three passes, buffering   eb20e42   +0.167 ns    0          +0.091 ns  55        repaired
the sent-back cells' nets
second round, on the      9e0b332   +0.088 ns    0          +0.090 ns  45        repaired
first round's result
========================= ========= ============ ========== ========== ========= ===========

Figures are the ECO stage's own, from ``flow/eco_measure.tcl`` on ``flow/extract.tcl``'s
parasitics of each database, and electrical misses count slew and capacitance pins at ss and ff
less the SRAM pins whose 40 ps limit the SDC replaces.

- With every unchanged cell locked, o221ai_2 ``u_timing.u_middle._3729_``, sized to o221ai_4,
  found no gap beside it and moved 101 um; its a22oi_1 driver then saw 3.77 ns of slew.
- Freeing the cells near each resized cell let the legalizer move 68 cells 10 to 50 um, antenna
  diodes among them, and the rerouted nets came out with up to 2.57 ns of slew.
- With a bound of 10 um across and one row, 37 of the 78 resized cells did not fit and went back
  to their routed masters. Their nets kept their misses until the next pass held those cells
  (dont_touch) so that repair buffered the nets instead (20 buffers on 56 nets).
- The misses that the first round left, 0.54 to 0.65 ns, lay mostly on nets of buffers that the
  repair had made: repair on extracted wires sees no parasitics on the nets it makes
  (``EST-0027``). The second round repairs them on its own extraction.

The trial row ran on closing-4's ECO inputs in a folder of its own at 6 threads, with the
working tree between 90738b0 and 2ef1c79 (the route past congested guides, every unchanged cell
locked); every other row is the ECO stage of this clone at 13 threads.

Each round runs ``repair_design``, ``repair_timing`` for setup and hold, a bounded legalization,
and up to two further ``repair_design`` passes, then routes the changed nets, repairs antennas
until none is left (at most four rounds; a database with any left is not kept), extracts
again and keeps the better database. The first round added 30 cells and rerouted 198 nets; its
detailed route stopped once on ``DRT-1231`` (a flop's ``RESET_B`` without access) and went on
after that flop's nets were routed again. The second added 14 cells and rerouted 79 nets, with
one ``DRT-1231`` stop of the same kind. Setup fell from +0.317 to +0.088 ns at ss over the two
rounds, from the buffers on the repaired nets; hold stayed at +0.09 ns.

What is left
============

The 45 pins left lie on about 20 nets, 0.5 to 0.62 ns, in the same units as before. The repair
saw them (65 slew violations at the start of the second round by its own count), and its
changes did not hold once routed: where a driver could not be sized up in place, the pass that
followed buffered its net, and the buffer, placed where it found room, left a long wire ahead of
it (``u_timing.u_middle._226_``, nor3_1, drives its new buffer ``load_slew3774`` at 0.62 ns). A
third round would take another 20 to 40 minutes for perhaps ten pins. What would close the class
at its cause is a route stage whose repair sees the detailed router's wire lengths for these
nets, for example a margin for long nets only, or placement that leaves room beside their
drivers; neither was tried.

Sign-off on the ECO database (71cd295)
======================================

SIGNOFF FAIL: 22 checks pass; grid, routing, IR, DRC and LVS fail, and electrical is open. Every
failure of the first five lies at the same five cells, ``u_timing.u_middle._19_``, ``_37_``
and ``_4294_``, ``u_timing.u_time._2552_`` and ``_2590_``: the ECO had sent them back to their
routed master and place after the legalizer had tried them a row up or down, and they kept that
row's orientation. Their rails then lay on the wrong supplies: a VDD to VSS short on met1 at
(1204.05, 236.64) um (routing), 10 supply pins cut off (grid), both supplies in two pieces
(LVS, and IR could not run), and 73 well and implant markers at those cells (DRC).
``check_placement`` in the ECO had passed them. Commit ce8d342 restores the orientation with
the place and adds a check of every cell against its row's orientation to the ECO, which failed
on this database (5 cells) and passed on the routed one.

The rest of that sign-off describes the repaired logic, which the fix does not change apart
from those five cells' wires:

=============================== ================== =====================
Figure                          Closing-4          Closing-5, 71cd295
=============================== ================== =====================
setup, worst at ss              +0.317 ns          +0.088 ns
hold, worst (shift at ff)       +0.070 ns          +0.078 ns
slew at ss                      102 pins           45 pins (0.50 to 0.62 ns)
slew at tt                      3 pins             0
capacitance                     0                  0
antenna nets                    0                  0
clock-pin slew at tt            130.0 ps           131.8 ps
port skew (report figure)      0.162 ns           0.172 ns
mean clk_core arrival at ss     3.137 ns           3.134 ns
cell area after routing         548,562 um2        549,288 um2
power in the workload           161.3 mW           161.4 mW
=============================== ================== =====================

The worst slew is ``u_timing.u_middle._226_``'s output at 0.625 ns, which drives the ECO's own
buffer ``load_slew3774``. The project's checks did not run on this database.

The first start at ce8d342 stopped in both ECO rounds on the new check: three cells sent back
disagreed with their rows, because the orientation was set after the place, and ``setOrient``
keeps the cell's origin, which moved an MX cell down a row. Both rounds then kept the routed
database. Commit ad0c225 sets the orientation first.

Closing-6: ECO and sign-off at ad0c225
======================================

Closing-6 is ``make signoff`` at ad0c225 in the same clone: the stages up to detailed routing
were unchanged, the ECO stage and every later one ran again. The orientation check passed in
both rounds. The first round added 30 cells and rerouted 198 nets (102 electrical misses to 57
on its extraction, setup +0.192 ns, hold +0.080 ns); the second added 10 cells and rerouted 86
nets (57 to 43, setup +0.163 ns, hold +0.092 ns). Each round's detailed route stopped once on
``DRT-1231`` and went on after the named flop's nets were routed again.

SIGNOFF OPEN: 27 checks pass, and the one open check is electrical slew at ss, 43 pins, held
by its row in ``signoff/pending``. From ``report.json``:

=============================== ================== ================== ===================
Figure                          Closing-4          Closing-6          Limit
=============================== ================== ================== ===================
setup, worst at ss              +0.317 ns          +0.163 ns          met
hold, worst (shift at ff)       +0.070 ns          +0.078 ns          met
slew at ss                      102 pins           43 pins, at most   0 (open)
                                                   0.559 ns
slew at tt                      3 pins             0                  0
capacitance                     0                  0                  0
antenna nets                    0                  0                  0
clock-pin slew at tt            130.0 ps           130.5 ps           150 ps
port register skew, clk_core    0.121 ns           0.118 ns           0.5 ns
mean clk_core arrival at ss     3.137 ns           3.131 ns           --
cell area after routing         548,562 um2        549,247 um2        --
power in the workload           161.3 mW           161.3 mW           estimate
static IR drop                  0.47% (8.4 mV)     0.47% (8.4 mV)     2.5%, an estimate
DRC, LVS, routing               clean              clean              clean
=============================== ================== ================== ===================

The worst setup path at ss runs in the timing recovery, from ``u_timing.u_time.digits_hold``
to ``u_timing.u_time.increment`` (``runs/excerpts/closing-6-worst-setup-ss.txt``); the worst
hold path is the scan input in shift mode at ff (``runs/excerpts/closing-6-worst-hold-ff.txt``).
The project's checks are in the README's table.

