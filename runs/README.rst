====
Runs
====

One row per run that decided something. Timing before the clock tree is
with ideal clocks and placement parasitics; "--" means the stage was not
reached. Each run's record is beside this table, and ``history.rst``
tells in brief how the closing runs and the lock ECO's runs led to
releases 1.0, 1.0.1 and 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ss (ns)
     - TNS ss (ns)
     - Hold ff (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-taps
     - 013c75c
     - synthesis, tap counts 4 to 8
     - --
     - --
     - --
     - --
     - --
     - 490,000 (4 taps)
     - ``synth-branch-taps.rst``
   * - place-0
     - 6cec575 + work
     - global placement, failed (GPL-0301)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``place-first.rst``
   * - place-1
     - e97ef7c + work
     - detailed placement, failed (DPL-0033)
     - --
     - --
     - --
     - --
     - --
     - 616,695
     - ``place-first.rst``
   * - place-2
     - 64f0e3a, flow 3c13889
     - detailed placement
     - +2.169
     - 0.000
     - +0.011
     - --
     - --
     - 481,564 synthesized, 79,559 cells
     - ``place-first.rst``
   * - place-3
     - 51dd68f
     - detailed placement
     - +2.237
     - 0.000
     - +0.011
     - --
     - --
     - 548,068 placed, 80,864 cells
     - ``place-first.rst``
   * - place-4
     - d08cd0a
     - detailed placement, scan stitched
     - +2.236
     - 0.000
     - +0.050
     - --
     - --
     - 549,857 placed, 80,981 cells
     - ``route.rst``
   * - cts A to I
     - e704324 + work
     - clock tree, placement estimates
     - +1.987
     - 0.000
     - +0.081
     - --
     - --
     - --
     - ``clock-tree.rst``
   * - route-1
     - d08cd0a
     - GDS
     - +0.042 (global route estimates)
     - 0.000
     - +0.087
     - 0
     - 0
     - 575,852 final
     - ``route.rst``
   * - signoff-1
     - d08cd0a
     - full sign-off of route-1
     - -0.983
     - --
     - -0.412 (shift, ss)
     - 0
     - 0 (routing, DRC, LVS pass)
     - 575,852
     - ``signoff-first.rst``
   * - eco-1
     - f71dedb
     - repair on extracted wires, block routed again, GDS
     - -0.974 before repair (extracted)
     - --
     - +0.023
     - 0
     - 0 markers, 1 antenna net
     - 601,722 final
     - ``signoff-second.rst``
   * - signoff-2
     - f71dedb
     - full sign-off of eco-1, recorded in ``signoff.csv``
     - -1.782
     - --
     - met
     - 0
     - 0 (routing)
     - 601,722
     - ``signoff-second.rst``
   * - synth-area
     - b11f4ac
     - synthesis, detector for delay and the rest for area (64,579 cells) against the rest for delay at 9.7 ns (70,415 cells)
     - --
     - --
     - --
     - --
     - --
     - 417,800 synthesized (area mapping, taken)
     - ``synth-area.rst``
   * - place-5
     - b11f4ac
     - synthesis with only the detector mapped for delay, detailed placement
     - +0.477
     - 0.000
     - +0.058
     - --
     - --
     - 417,800 synthesized, 487,346 placed
     - ``synth-area.rst``
   * - route-2
     - d4b78f5
     - new clock tree, repair at global route, detailed route; its ECO stage stopped by hand after 10 minutes in an incremental route of 16,645 nets
     - +0.001 at global route, -1.153 extracted
     - 0.000 at global route
     - +0.083 at global route
     - 0
     - 0 markers, 0 antenna nets
     - --
     - ``clock-tree-2.rst``, ``repair-order.rst``
   * - closing-1
     - d4b78f5
     - ``make signoff`` from a clean checkout; the same stages and figures as route-2, stopped by hand in its ECO stage's incremental route to free the cores for closing-2
     - as route-2
     - as route-2
     - as route-2
     - 0
     - --
     - --
     - ``repair-order.rst``
   * - closing-2
     - 5248098 to 70ea702, with b5606b5 and 9464567 in the clone
     - ``make signoff`` from a clean checkout with calibrated estimates; detailed route, ECO and sign-off (SIGNOFF FAIL; DRC, LVS clean)
     - -1.405 at global route, -0.860 extracted before the ECO, -1.190 at sign-off
     - -7.06 extracted, -11.9 at sign-off
     - +0.052 at sign-off
     - 0
     - 0 markers, DRC clean
     - 553,441
     - ``closing-2.rst``
   * - tree trials A to H
     - 987515e to de37da9
     - the tree stage alone on closing-2's and closing-3's placements
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock-tree-3.rst``
   * - closing-3
     - b056d27, with c71c3ea, f6812f7 and f736f25 in the clone
     - ``make signoff`` from a clean checkout: tree C, the matched filter mapped for delay; the ECO's route stopped and the routed database was kept; sign-off (SIGNOFF FAIL; DRC, LVS clean)
     - +0.335 at sign-off
     - 0.000
     - +0.079 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 543,605
     - ``closing-3.rst``
   * - closing-4, first route stages
     - 88be4fc and 0e1d16a
     - route stage stopped inside ``repair_timing`` on a wire buffer it could not place (``DPL-0036``, mended in 88be4fc); started again at a 10% repair margin, it resized 7,149 cells (+2.0% area) and ended on its estimates far worse than closing-3, so the margin went back to 5% (830d1cb)
     - -2.823 at global route (10% margin)
     - -22.9 at global route
     - +0.071 at global route
     - 0
     - --
     - --
     - ``closing-4.rst``
   * - closing-4
     - 830d1cb (stages), 6b39f11 (sign-off)
     - ``make signoff`` from a clean checkout: tree H, ``buf_8`` at the SRAM selects; the ECO's route stopped and the routed database was kept; sign-off SIGNOFF OPEN, slew the one open check
     - +0.317 at sign-off
     - 0.000
     - +0.070 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 548,562
     - ``closing-4.rst``
   * - closing-5, ECO trial
     - working tree between 90738b0 and 2ef1c79
     - closing-4's ECO inputs, 6 threads: the route past guides that ``repair_antennas`` marks congested; the repair's route finished, but a resized cell moved 101 um and the second extraction was far worse, so the routed database was kept
     - -2.704 on extraction
     - -39.6 on extraction
     - +0.087 on extraction
     - 0
     - --
     - --
     - ``closing-5.rst``
   * - closing-5, ECO starts
     - 2ef1c79, fadad0b, dedd5d3, eb20e42
     - ECO stage of the closing-5 clone: neighbours of resized cells free (207 electrical misses, routed database kept); a legalization bound in microns that stopped at once (``STA-0574``); the bound of 10 um (65 misses, kept); three passes buffering what the bound sent back (55, kept)
     - +0.167 on extraction (three passes)
     - 0.000
     - +0.091 on extraction
     - 0
     - --
     - --
     - ``closing-5.rst``
   * - closing-5
     - 90738b0 (stages to detailed route), 9e0b332 (ECO), 71cd295 (sign-off)
     - ``make signoff`` from a clean checkout: stages to detailed route bit for bit closing-4's; ECO in two rounds (102 to 45 electrical misses on its extraction); sign-off SIGNOFF FAIL on five cells that the ECO sent back in the wrong orientation (short, grid, LVS, DRC, IR), slew open at 45 pins at ss and none at tt
     - +0.088 at sign-off
     - 0.000
     - +0.078 at sign-off (shift, ff)
     - 0
     - 73 markers, all at the five cells
     - 549,288
     - ``closing-5.rst``
   * - closing-6, first start
     - ce8d342
     - ECO stage of the same clone: the new orientation check stopped both ECO rounds on three cells sent back a row off (orientation set after the place), so both kept the routed database; stopped before sign-off and started again at ad0c225
     - --
     - --
     - --
     - --
     - --
     - --
     - ``closing-5.rst``
   * - closing-6
     - 90738b0 (stages to detailed route, as closing-5), ad0c225 (ECO to sign-off)
     - ``make signoff`` in closing-5's clone at ad0c225: ECO in two rounds with the orientation fix (102 to 57 to 43 electrical misses on its extraction); sign-off SIGNOFF OPEN, slew at ss the one open check (43 pins, none at tt)
     - +0.163 at sign-off
     - 0.000
     - +0.078 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 549,247
     - ``closing-5.rst``
   * - eco-trial-7a
     - d9b0594 and the working tree
     - one ECO round on closing-6's final database: resized cells bounded to 30 um in a second tier, one buffer on each net near the slew limit; not kept (rerouted nets of moved cells far longer than their span)
     - -1.636 on its extraction
     - -10.107
     - +0.087
     - --
     - --
     - --
     - ``closing-7.rst``
   * - eco-trial-7b
     - d9b0594 and the working tree
     - one ECO round on closing-6's final database: 10 um bound, one buffer on each net near the slew limit, taken out where it does not fit; kept (43 to 34 electrical misses on its extraction)
     - +0.131 on its extraction
     - 0.000
     - +0.092
     - --
     - --
     - --
     - ``closing-7.rst``
   * - closing-7
     - de7212e (every stage, empty build folder), 14fa415 (project checks again)
     - ``make signoff``: stages to detailed route equal closing-4's; ECO round 1 kept (102 to 43 electrical misses on its extraction), rounds 2 and 3 not kept (47); sign-off SIGNOFF OPEN, slew at ss the one open check (43 pins, at most 0.643 ns, none at tt)
     - +0.152 at sign-off
     - 0.000
     - +0.079 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 549,160
     - ``closing-7.rst``
   * - eco-trial-7v
     - de7212e and a worktree
     - one ECO round on closing-7's routed database at 2 threads: slew buffers placed without the 10 um bound, taken out beyond 30 um (31 of 37 kept); stopped in its route, no figure
     - --
     - --
     - --
     - --
     - --
     - --
     - ``closing-7.rst``
   * - route-trial-8a
     - a4f99ba and a probe script
     - closing-7's route-stage database: four passes of ``repair_design`` at a 10% margin, each legalized, inside an incremental global route; misses on estimates 167, then 6, 45, 5, 40; not adopted
     - -0.613 on route-stage estimates
     - --
     - --
     - --
     - --
     - --
     - ``closing-8.rst``
   * - route-trial-8b
     - a4f99ba and a probe script
     - as 8a at a 20% margin: 9,215 cells resized in the first pass, misses 2, then 640 at -10.97 ns; stopped, not adopted
     - -10.97 on route-stage estimates
     - --
     - --
     - --
     - --
     - --
     - ``closing-8.rst``
   * - slew-trial-8v1
     - 41c5395's stage with the first search (driver's row and one either side, 10 um; buf_8 within 10 um)
     - the slew ECO on closing-7's ECO database as a make stage: 31 drivers sized, 14 buffers, 14 nets left before routing; stopped in its detailed route when the wider search was ready, no figure
     - --
     - --
     - --
     - --
     - --
     - --
     - ``closing-8.rst``
   * - slew-trial-8v2
     - 41c5395 (one round)
     - the slew ECO with the wider search as a one-round make stage: 32 drivers sized, 20 buffers, 7 nets left; stopped in its route after a ``DRT-1231`` stop when the stage became up to three rounds, no figure
     - --
     - --
     - --
     - --
     - --
     - --
     - ``closing-8.rst``
   * - slew-trial-8a
     - a7c68ac (``make slew``)
     - the slew ECO on closing-7's ECO database, one round: 52 of 59 nets mended before routing, one ``DRT-1231`` stop and a route of the whole block; 43 to 17 misses on its extraction, 9 of them on cells moved 13 to 33 um; not kept
     - -1.419 on its extraction
     - -6.625
     - +0.089
     - --
     - --
     - --
     - ``closing-8.rst``
   * - closing-8
     - f34854a (``make slew`` on closing-7's ECO database, then ``make signoff``)
     - slew ECO round 1 kept (43 to 4 electrical misses on its extraction), round 2 not kept (21); sign-off SIGNOFF OPEN, slew at ss the one open check (4 pins, at most 0.5095 ns, none at tt)
     - +0.164 at sign-off
     - 0.000
     - +0.080 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 549,597
     - ``closing-8.rst``
   * - closing-9
     - 63c8504 (``make trim`` on closing-8's database, then ``make signoff`` with the pending row removed)
     - trim ECO round kept (4 to 0 electrical misses on its extraction: two drivers sized together, one far load moved to a buffer, one flop sized); sign-off SIGNOFF PASS, 29 checks passed; ``--release`` SIGNOFF PASS, 30 passed; release 1.0
     - +0.164 at sign-off
     - 0.000
     - +0.080 at sign-off (shift, ff)
     - 0
     - 0 markers, DRC clean
     - 549,671
     - ``closing-9.rst``
   * - closing-9-first-signoff
     - 63c8504 with the slew row still in ``signoff/pending``
     - sign-off of closing-9's database: electrical failed on the pending row alone ("nothing fails under the pending row ...: remove the row"), every slew item passed; stopped after a few more checks, and run again with the row removed (closing-9)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``closing-9.rst``
   * - lock-trial-1
     - 9ba019c + work, on closing-9's database
     - lock ECO placed, repaired; route stopped at iteration 42 with 6 violations
     - -1.920 (placement estimates)
     - --
     - --
     - congestion
     - 6 (router)
     - --
     - ``lock-trial-1.rst``
   * - trim-refactor-trial
     - f8ff63e (flow/eco_common.tcl), on closing-8's database, 3 threads
     - trim ECO round to its antenna round's detailed route, stopped by hand to free cores
     - --
     - --
     - --
     - --
     - --
     - --
     - ``release-1.0.1.rst``
   * - release-1.0.1
     - f8ff63e, make signoff from an empty build folder
     - SIGNOFF PASS, every project check passed; final DEF and netlist equal release 1.0's by checksum
     - +0.164 at sign-off
     - 0
     - +0.080 at sign-off (shift, ff)
     - --
     - --
     - --
     - ``release-1.0.1.rst``
   * - lock-trial-2
     - 9a147d1 to this record's commit, on the detailed-route database of 1.0.1's rebuild
     - lock ECO placed in bins and routed (0 violations, 0 antennas), repaired on its extraction and routed again; 9 patch pins over the slew limit left
     - +0.313 whole block, +3.584 new paths (own extraction, before the repair)
     - --
     - +0.052 whole block, +0.206 new paths (own extraction, before the repair)
     - none after the bins
     - 0 (router)
     - --
     - ``lock-trial-2.rst``
   * - lock-record-1
     - 87c06df, make lock_gds and lock_signoff on 1.0.1's final database
     - ECO routed, repaired and routed again to 0 violations; sign-off stopped after routing: the input buffers shared their nets' names
     - met (slack check passed)
     - --
     - met (slack check passed)
     - --
     - 0 (routing check passed)
     - --
     - ``lock-record-1.rst``
   * - release-1.0.1-rebuild
     - 85ff4d1 (flow of f8ff63e), make gds from an empty build folder
     - GDS; every checksum equal to release-1.0.1's (sign-off not rerun)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``release-1.0.1.rst``
   * - lock-rerun-2
     - 27a10f1, make lock_gds and lock_signoff on 1.0.1's final database
     - full sign-off: SIGNOFF FAIL on one slew pin (0.5138 ns), nets_rerouted 809 against a goal of 300, and eleven stale pending rows; four-state check failed on the frozen bench's ID
     - +0.163 at sign-off
     - 0
     - +0.082 at sign-off (shift, ff)
     - --
     - 0
     - 555,478
     - ``lock-rerun-2.rst``
   * - lock-record-2
     - 1d59022, make lock_signoff on 1.0.1's final database
     - release 1.1's ECO: every sign-off check passed, electrical and goals failing only on stale pending rows; every lock project check passed
     - +0.163 at sign-off
     - 0
     - +0.082 at sign-off (shift, ff)
     - --
     - 0
     - 555,510
     - ``lock-record-2.rst``
   * - make-signoff-1.1
     - d048598, make signoff on lock record 2's build
     - SIGNOFF PASS on conch_demod (29 checks) and conch_demod-lock (30 checks), every project check of both passed
     - +0.164 and +0.163 at sign-off
     - 0
     - +0.080 and +0.082 at sign-off (shift, ff)
     - --
     - 0
     - 549,671 and 555,510
     - ``lock-record-2.rst``
   * - release-1.1
     - 7531c68 (ECO scripts of 1d59022), signoff run --release on lock record 2's build
     - SIGNOFF PASS, 31 checks, the record check among them (18 figures within 2% of runs/signoff.csv)
     - +0.163 at sign-off
     - 0
     - +0.082 at sign-off (shift, ff)
     - --
     - 0
     - 555,510
     - ``lock-record-2.rst``
   * - lock-repair-pass-3-trial
     - 1d59022's lock_repair.tcl before commit, on rerun 2's routed lock database, 3 threads
     - repair with the third pass to its incremental global route: 2 nets buffered (0.517 and 0.492 ns on the stage's extraction); its detailed route was stopped during pin access to free cores for lock record 2
     - --
     - --
     - --
     - --
     - --
     - --
     - ``lock-rerun-2.rst``
   * - clock-plan
     - 998fb3f, make clock_plan on lock record 2's final database
     - release 1.2's plan: 1.1's trees timed at ss, tt and ff with smaller leaves and roots in place; target 3.093 ns at ss; 115 cells out, 193 resized, 40 pads, one root split
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock-trial-1.rst``
   * - clock-trial-1
     - 998fb3f, make clock_eco clock_repair and make signoff
     - SIGNOFF PASS (30 checks) on the first clock ECO database; insertion 3.207 ns at ss on its own extraction, the split tree 0.17 ns later than planned; project checks not run
     - +0.144 at sign-off
     - 0
     - +0.090 at sign-off (shift, ff)
     - --
     - 0
     - 552,819
     - ``clock-trial-1.rst``
   * - clock-trial-2
     - 2b1367d, the split tree's gate moved to its roots and the rule net routed again
     - clock ECO and repair; insertion 3.110 ns and skew 0.243 ns at ss on its own extraction; 1 hold buffer
     - +0.146 (repair stage)
     - 0
     - +0.059 (repair stage, before repair)
     - --
     - 0
     - --
     - ``clock-trial-2.rst``
   * - clock-record-1
     - 1e70d63, make signoff on clock trial 2's build
     - release 1.2's run of record: SIGNOFF PASS (30 checks, goals among them) and every 1.2 project check passed; insertion 3.111 ns at ss, clock network 9.63 mW
     - +0.146 at sign-off
     - 0
     - +0.092 at sign-off (func and shift, ff)
     - --
     - 0
     - 552,816
     - ``clock-record-1.rst``
   * - make-signoff-1.2
     - 2b1367d, make signoff_1.0.1 and make signoff_1.1 on the build of clock trial 2 and clock record 1
     - SIGNOFF PASS on conch_demod (29 checks) and conch_demod-lock (30 checks), every project check of both passed
     - +0.164 and +0.163 at sign-off
     - 0
     - +0.080 and +0.082 at sign-off (shift, ff)
     - --
     - 0
     - 549,671 and 555,510
     - ``clock-record-1.rst``
   * - release-1.2
     - 10c16c2 (ECO scripts of 2b1367d), signoff run --release on clock record 1's build
     - SIGNOFF PASS, 31 checks, the goals and the record check among them (18 figures within 2% of runs/signoff.csv)
     - +0.146 at sign-off
     - 0
     - +0.092 at sign-off (func and shift, ff)
     - --
     - 0
     - 552,816
     - ``clock-record-1.rst``
   * - clock-rebuild-1
     - 634120e, make signoff alone with build/clock moved aside
     - 1.2's five stages rebuilt bit for bit (plan, ECO and final DEF, GDS), SIGNOFF PASS (30 checks) and every 1.2 project check passed; 3,858 s in all
     - +0.146 at sign-off
     - 0
     - +0.092 at sign-off (func and shift, ff)
     - --
     - 0
     - 552,816
     - ``clock-rebuild-1.rst``
   * - clock-trial-2-by-hand
     - 2b1367d's plan and ECO scripts run by hand at 3 threads into a scratch folder, beside clock trial 1's sign-off
     - stopped during its antenna round's detailed route, once the same change was rebuilding through make (clock trial 2); it decided nothing and its database was not measured
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock-trial-2.rst``
   * - power-plan-1
     - e4d73c9's plan scripts before the slew check looked three stages ahead, make power_plan
     - plan of 5,752 resized cells; eco/power/check_plan.py listed 219 on the first attempt and 54 on the second (slews of 0.40 to 0.49 ns passed on downstream); stopped
     - +0.211 (plan, released wires)
     - 0
     - +0.092 (plan, released wires)
     - --
     - --
     - --
     - ``power-record-1.rst``
   * - power-record-1
     - 224ec93, make signoff on clock record 1's build (plan, ECO and repair of the first trial)
     - SIGNOFF FAIL: 6 pins over 0.5 ns on two rerouted nets and nets_rerouted 10,639 over its goal of 10,100; release slew target missed on 3 nets; every other check and project check passed; power 158.70 mW (1.2: 160.61)
     - +0.168 at sign-off
     - 0
     - +0.092 at sign-off (func and shift, ff)
     - --
     - 0
     - 536,429
     - ``power-record-1.rst``
   * - empty-build-1
     - a193f55, make signoff from an empty build folder in a clean clone, started at the session's opening
     - stages to the detailed route done with 1.0.1's checksums; in 1.0.1's ECO stage when the session's work ended; not alone from 15:10
     - --
     - --
     - --
     - --
     - --
     - --
     - ``empty-build-1.rst``
   * - power-fix-1
     - eco/power/power_fix.tcl (committed later at 9188e54) by make power_fix on power record 1's database
     - stopped: 10 drivers of slow rerouted nets chosen on the ECO's own extraction, legalization failed (DPL-0033) with the larger cells at their origins beside locked cells; the two nets over 0.5 ns were not among them
     - --
     - --
     - --
     - --
     - --
     - --
     - ``power-record-1.rst``
   * - mend-trial-0
     - first bridge mend (core reset assertion through two clk_reg flops), sources that b496b62 replaced
     - stopped after the global route; the bench's ``resets`` run failed on its RTL (``reg_ack`` rose during a core reset, a read answered 0x0000)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mend-record-1.rst``
   * - mend-tests-1
     - b496b62 to 0580aba, the release 1.4 tests on 1.2's and 1.4's sources
     - loop test 20 and then 28 cases, bridge test 298 trials, bench's new tests; every test fails on 1.2 and passes on 1.4, but ``reset_answer`` and ``reset_window`` pass on both
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mend-tests-1.rst``
   * - mend-record-1
     - RTL of b496b62, clock stages and sign-off at 0580aba, new run from an empty build folder
     - sign-off, SIGNOFF FAIL: 3 pins over the slew limit after the clock stages, RTL check pairing 135 renamed registers; every project check passed
     - +0.423
     - 0.000
     - +0.083
     - 0
     - 0
     - 548,433
     - ``mend-record-1.rst``
   * - mend-record-2
     - 49ef5f1, fix stage and sign-off on mend record 1's build; ``--release`` at 72c81db
     - sign-off, SIGNOFF PASS (29 checks, 30 with the record); every project check passed
     - +0.422
     - 0.000
     - +0.083
     - 0
     - 0
     - 548,441
     - ``mend-record-2.rst``
   * - mend-figures-0
     - working copies before be5dbbc, the first lock and acquisition draws
     - set aside: lock window from the decisions (false falls at 14 and 15 dB), away runs judged by decisions (unlocked floor 67), noise rule fooled at the run's end (acquired at 39,972); measures fixed
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mend-figures-1.rst``, Trials before these runs
   * - mend-figures-1
     - be5dbbc, release 1.4's model scripts: lock draw at eight and four taps, acquisition draw and timing sweep
     - reference model only; 0x0A8 without a fall down to 13 dB at eight taps (6% to spare, 14 dB claimed), every run acquired within 128 LSB at four taps (2,975 cycles) and 256 LSB at eight (2,335 cycles), 105 of 8,000 runs not acquired beyond
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mend-figures-1.rst``
   * - mend-carrier-probe
     - 78c1fc6 (model scripts of be5dbbc), lock draw's first 40 carriers at 13 dB with the stated carrier and with a two-sample average
     - reference model only; the average raises the mean largest locked A >> 6 by about 10% (147.7 to 162.2 at eight taps, 125.8 to 138.6 at four), the cause of the earlier RTL runs' 12%
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mend-figures-1.rst``, RTL runs with the stated carrier
