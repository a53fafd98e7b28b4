===========
Run history
===========

Signoff-2, the full sign-off of eco-1 at f71dedb, missed setup by 1.782 ns at ss, with the
clock tree over its insertion and skew limits and 2,728 pins over the slew limit at ss. Nine
closing runs followed, each ending in ``make signoff``, and the last of them, closing-9, gave
release 1.0. Release 1.0.1 rebuilt the same design from an empty build
folder with a tidier flow, and release 1.1 added the carrier lock indicator as an ECO on that
database. This page gives the path in brief. The tool's lines, the diagnoses and the full
figures are in each run's own record, listed in ``README.rst``.

Closing runs
============

============ ============================== ================================================ =================================
Run          Commit                         What changed or was found                        Sign-off
============ ============================== ================================================ =================================
closing-1    d4b78f5                        route-2's stages, stopped by hand in the ECO     not reached
                                            stage's incremental route
closing-2    5248098 to 70ea702, with       calibrated wire estimates. The route stage       SIGNOFF FAIL, setup -1.190 ns
             b5606b5 and 9464567 in the     stopped three times, each cause fixed in a new
             clone                          commit
closing-3    b056d27, with c71c3ea, f6812f7 tree C and the matched filter mapped for delay.  SIGNOFF FAIL, setup +0.335 ns,
             and f736f25 in the clone       The ECO's route stopped (DRT-0352) and the       89 slew pins at ss
                                            routed database was kept
closing-4    830d1cb (stages), 6b39f11      tree H and ``buf_8`` at the SRAM selects         SIGNOFF OPEN, slew at ss the one
             (sign-off)                                                                      open check (102 pins, 3 at tt)
closing-5    90738b0, 9e0b332 (ECO),        stages bit for bit closing-4's. The ECO keeps a  SIGNOFF FAIL on five cells sent
             71cd295 (sign-off)             repair only where a second extraction shows it   back in the wrong orientation
                                            better (102 to 45 misses)
closing-6    90738b0, ad0c225 (ECO to       the orientation fix (102 to 57 to 43 misses)     SIGNOFF OPEN, 43 slew pins at ss,
             sign-off)                                                                       none at tt
closing-7    de7212e (empty build folder),  stages to detailed route equal closing-4's.      SIGNOFF OPEN, 43 slew pins at ss,
             14fa415 (project checks)       ECO round 1 kept, rounds 2 and 3 not kept        at most 0.643 ns
closing-8    f34854a                        the slew ECO on closing-7's ECO database         SIGNOFF OPEN, 4 slew pins at ss,
                                                                                             at most 0.5095 ns
closing-9    63c8504                        the trim ECO on closing-8's database             SIGNOFF PASS, 29 checks
============ ============================== ================================================ =================================

Between signoff-2 and closing-9 every miss was closed:

============================== ============ ============ ============
Figure                         Signoff-2    Closing-9    Limit
============================== ============ ============ ============
setup at ss                    -1.782 ns    +0.164 ns    met
clock insertion at ss          4.571 ns     3.470 ns     3.5 ns
skew among unscheduled sinks   0.872 ns     0.303 ns     0.6 ns
clock-pin slew at tt           243 ps       129.7 ps     150 ps
pins over the slew limit, ss   2,728        0            0
pins over capacitance          17           0            0
antenna nets                   1            0            0
west region density            70.6%        63.6%        66%
============================== ============ ============ ============

Setup came back once the matched filter was mapped for delay as well as the detector
(``flow/settings.tcl``). It read +0.317 ns on closing-4, +0.152 ns on closing-7 and +0.164 ns on
closing-8 and closing-9.

The clock tree was rebuilt with two levels of ``clkbuf_16`` under every gate, 32 clusters with a
tap for every four, and a gate beside each SRAM clock pin (``clock-tree-3.rst``,
``doc/clock_schedule.rst``). Insertion went from 4.571 ns at signoff-2 to 4.043 ns on closing-2
and 3.465 ns on closing-4, and skew from 0.872 to 0.729 and then 0.300 ns. Every SRAM clock pin
lies on its offset at every corner. The clock check (``flow/check_clocks.tcl``) reads only the
plan table of ``doc/clock_schedule.rst`` and stops on a malformed one (14fa415).

Antennas, capacitance and the region densities came clean, and the hand-off views were built and
read back on the closing database.

Slew at ss
==========

The slew misses that lasted go back to closing-4. Its nets had met the limit on the route
stage's estimates and came out longer once routed in detail, up to 0.92 ns. Closing-3's worst,
the select pins of the SRAMs' port 1 (0.88 ns), were gone on closing-4, which gave them
``buf_8`` drivers. At tt the 3 misses of closing-4 were gone from closing-6 on. At ss three ECO
stages closed them, each keeping a round only where a second extraction shows it better than the
database it started from (``closing-2.rst``, ``closing-5.rst``):

========== ============================ ==================== ========================
Run        Stage that changed it        Pins over at ss      Worst
========== ============================ ==================== ========================
signoff-2  --                           2,728
closing-4  --                           102                  0.92 ns
closing-7  ECO stage, round 1           43                   0.643 ns
closing-8  slew ECO, round 1            4                    0.5095 ns
closing-9  trim ECO                     0                    0.466 ns (under)
========== ============================ ==================== ========================

The slew ECO (``flow/eco_slew.tcl``, ``flow/eco_room.tcl``) gives every net within 5% of the
limit on its extraction the smallest larger driver that brings it under, or a buffer beside a
driver that cannot grow. Beside these drivers the rows are full, so it makes room by pushing the
neighbours along their rows. Its rounds end at one that keeps nothing or leaves no miss
(``flow/eco_rounds.sh``).

The slew ECO sizes one driver at a time and could not mend the last four pins. The trim ECO
(``flow/eco_trim.tcl``) takes only the nets still within 1% of the limit. It sizes a driver
together with the driver of an input that the larger cell would overload (a311oi_1
``u_carrier._934_`` with nor4_1 ``u_carrier._933_``), and it moves a load far beyond the rest to
a buffer on the way to it (``din0[29]`` of ``u_deskew.ram1`` off the net of ``wire2793``). That
took the count from 4 to 0 with setup unchanged at +0.164 ns (``closing-8.rst``,
``closing-9.rst``).

Release 1.0
===========

Release 1.0 is declared on closing-9's figures. Its flow and sign-off configuration are those of
63c8504, and ``signoff run signoff/conch_demod.toml --release`` on closing-9's database, with the
tree of 6305a90, gave SIGNOFF PASS with 30 checks, the record check among them (18 figures within
2% of ``signoff.csv``). Commits after 63c8504 change documents and records only.

The release rests on stages made at three commits: closing-7's stages up to the ECO stage at
de7212e, the slew ECO at f34854a, and the trim ECO and sign-off at 63c8504. No ``make signoff``
from an empty build folder ran at 63c8504. Each stage's result was made by ``make`` from the
committed inputs whose content it hashes, every stage reported its inputs unchanged in the runs
that followed, and the flow repeats exactly at its pinned thread counts. Closing-7, from an empty
build folder, equalled closing-4 bit for bit up to detailed routing.

Release 1.0.1
=============

Release 1.0.1 changes the form of the flow and no result (f8ff63e). The three ECO stages share
``flow/eco_common.tcl`` and ``flow/eco_round.sh``, the ECO stage's rounds stop at the first one
not kept, the flow's comments leave run history to the run records, and the GDS has no time
stamp. The clock schedule now plans the SRAM pins' offsets from the mean flop arrival, the
quantity that the clock check holds.

One ``make signoff`` from an empty build folder at f8ff63e (release-1.0.1) ended in SIGNOFF PASS
with 29 checks and every project check passing. It ran on cores shared with the lock ECO's
trials, and its stage times are in ``release-1.0.1.rst``. Its final files compare with release
1.0's as follows:

=============================== ==================================== =========================
File                            MD5                                  Against release 1.0
=============================== ==================================== =========================
``build/trim/conch_demod.def``  ae5ed1712d8fad833f53bfcfd729164f     equal
``build/trim/conch_demod.v``    4fe3482df815fa78a8d88a0f4230f4ab     equal
``build/gds/conch_demod.gds``   362d526895863a8f7414fbd9419f24f3     first without time stamp
=============================== ==================================== =========================

Every sign-off figure equals release 1.0's. ``signoff run signoff/conch_demod.toml --release`` on
that build, with the tree of 09e2b45, gave SIGNOFF PASS with 30 checks, the record check among
them, and release 1.0.1 is declared at 09e2b45. A second ``make gds`` from an empty build folder
at 85ff4d1 (release-1.0.1-rebuild), whose flow is f8ff63e's, reproduced every checksum. Sign-off
was not run again on that build.

Release 1.1
===========

The lock ECO runs on 1.0.1's routed database (``doc/eco_lock.rst``). Two trials shaped the
scripts and three full runs led to the release:

================ ================== ============================================== ===============================================
Run              Commit             Outcome                                        Fix that followed
================ ================== ============================================== ===============================================
lock-trial-1     9ba019c + work     route stopped at iteration 42 with 6           abs(Ec) registered ahead of the 18-bit sum
                                    violations. The lock average's update path     (review finding L1)
                                    missed setup by 1.920 ns on placement
                                    estimates
lock-trial-2     9a147d1 onward     placed in bins and routed to 0 violations,     the repair stage on the routed database's
                                    with 74 patch pins over the slew limit on its  own extraction (``make lock_repair``), which
                                    own extraction                                 took them to 9 in the same trial
lock-record-1    87c06df            routed and repaired to 0 violations. Setup,    input buffers renamed
                                    hold, routing, antennas and clocks passed,     ``eco_input_buffer_*`` (27a10f1)
                                    but the input buffers shared their nets'
                                    names, which stopped every netlist check,
                                    and one read-data pin missed slew by 2.8%
lock-rerun-2     27a10f1            every check ran. SIGNOFF FAIL on one slew pin  a third repair pass, ``nets_rerouted`` derived
                                    at 0.5138 ns that ``repair_design`` left,      again as every added cell's net plus 300
                                    ``nets_rerouted`` 809 against a goal of 300    released nets, and the patched four-state
                                    that had counted released nets only, and a     bench expecting 0xCD02 (1d59022)
                                    four-state bench that expected 1.0's ID
lock-record-2    1d59022            every check passed except two stale pending    pending rows removed (d048598)
                                    rows, and every lock project check passed
================ ================== ============================================== ===============================================

``make signoff`` at d048598 then ran both configurations on lock record 2's build and gave SIGNOFF
PASS on each (29 and 30 checks) with every project check passing. ``signoff run
signoff/conch_demod_lock.toml --release`` on the same build gave SIGNOFF PASS with 31 checks, the
record check among them, and release 1.1 is declared at 7531c68, whose ECO scripts and patches
are 1d59022's and whose flow is f8ff63e's. Its GDS has MD5 3a43313b0aef1e62dd6cfd084a81233e.
