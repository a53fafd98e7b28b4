================
Release figures
================

Conch-DEMOD has two releases that the build makes, 1.0.1 and 1.4, and the
ECO releases 1.1 and 1.2, whose scripts run at 1a6f534. Release 1.0.1 is made
from the frozen RTL and flow, release 1.1 adds the carrier lock indicator
as an ECO on 1.0.1's routed database, and release 1.2 is a clock power and
insertion ECO on 1.1's. Every release's figures against the targets and the
time its stages take are kept here, and the README shows the newest
release's figures only. How each release was reached, run by run, is told
in ``history.rst``.

Releases
========

RTL freeze is declared at 0713b10, and the die outline has been held at
2208.90 x 1104.45 um since. Release 1.0 is declared on closing-9. Release
1.0.1 changes only the form of 1.0's flow, and it rebuilt the same design
from an empty build folder. Release 1.0's GDS carried a time stamp, and
1.0.1's is the first GDS with a checksum on record.

Release 1.1 adds the carrier lock indicator (CR_LOCK, CR_UNLOCK and
LOCK_THR, ID 0xCD02) as an ECO on 1.0.1's routed database
(``doc/eco_lock.rst``, ``eco/lock``, ``signoff/conch_demod_lock.toml``). The
frozen RTL, scripts and settings are unchanged, and ``make`` still rebuilds
1.0.1 from them. The changes to the specification, model, bench and RTL are
patches that ``make lock_src`` applies to a copy, and the patched
``doc/interface.rst`` is 1.1's interface. The hand-off views of 1.1 are made
in ``build/lock/views`` by ``make lock_views``, and its scan chains for the
pattern generator are in ``build/lock/eco/scan_chains.txt``. A ``make
signoff`` at d048598 on lock record 2's build gave SIGNOFF PASS on both
configurations (29 and 30 checks) with every project check passing.

Release 1.2 is a clock power and insertion ECO on 1.1's routed database
(``doc/eco_clock.rst``, ``eco/clock``, ``signoff/conch_demod_clock.toml``).
Its function is 1.1's. It takes the clock trees' balance padding out,
shrinks leaves and roots where the clock-pin slew allows, splits the
slowest tree's root and moves its gate to the roots, keeps the SRAM clocks
on their schedule and clk_reg on clk_core's mean, and repairs hold with one
buffer. The clock network costs 9.63 mW in place of 11.06 mW and insertion
at ss is 3.111 ns in place of 3.470 ns. The hand-off views of 1.2 are made
in ``build/clock/views`` by ``make clock_views``.

Release 1.4 mends two faults of the timing loop and two of the register
bridge. It is a new run of the flow on a copy of the frozen sources with
1.1's patches and its own (``eco/mend``), followed by 1.2's clock stages
and the flow's slew stage once more. Its figures are in the README, and
its runs in ``mend-tests-1.rst``, ``mend-record-1.rst`` and
``mend-record-2.rst``. From an empty build folder its stages to the GDS
took 7,281 s and the fix stage 335 s, on cores shared with tests.

Each ``--release`` run included the record check, with 18 figures within 2%
of ``runs/signoff.csv``.

Targets and results
===================

Each release that is still built has a column, headed by the run that
measured it. Release 1.0.1's figures come from the run release-1.0.1, a
``make signoff`` at f8ff63e from an empty build folder
(``runs/release-1.0.1.rst``). Its final DEF and netlist equal closing-9's by
checksum, and every figure it gave equals closing-9's, which the older
records and ``doc/integration.rst`` quote. Release 1.1's figures come from
lock record 2 (``runs/lock-record-2.rst``), the lock ECO's run of record at
1d59022 on 1.0.1's final database, with the sign-off of
``signoff/conch_demod_lock.toml`` and the project checks on the ECO's
database. Release 1.2's figures come from clock record 1
(``runs/clock-record-1.rst``), the clock ECO's run of record, a ``make
signoff`` at 1e70d63 on 1.1's final database.

Figures are sign-off's unless the row names a project check, which reads
sign-off's extracted parasitics. The SRAMs have only a typical timing view,
so every timing figure that involves them is an estimate. The power and the
IR drop rest on the specification's 10 mW a macro and are estimates too.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 22 24

   * - Target
     - Limit
     - 1.0.1 (release-1.0.1)
     - 1.1 (lock record 2)
     - 1.2 (clock record 1)
   * - throughput, symbols per 1,000 cycles
     - at least 995
     - 999
     - 999
     - 999
   * - testbench against the model
     - all pass
     - 16 of 16 items, with the pause and reset_stale cases
     - 16 of 16 items on the patched copy, with the lock cases (half_level,
       open_loop, lock_loss, unlock_set)
     - 16 of 16 items on 1.1's patched copy
   * - line and branch coverage
     - at least 90% each
     - 100%, 100%
     - 100%, 100% (861 lines, 307 branches)
     - 100%, 100%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 93.3%, 100%
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - gate-level runs, synthesized and final netlists
     - all pass
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - equivalence, synthesized against final netlist
     - proved
     - pass
     - pass
     - pass, against 1.1's reference synthesis
   * - RTL against the final netlist
     - proved
     - pass (466 of 4,934 registers by random runs)
     - pass (460 of 4,979 by random runs)
     - pass (460 of 4,979 by random runs)
   * - latency between the buffers (P)
     - at most 40 cycles
     - 29 (RTL count, ``doc/plan.rst``)
     - 29
     - 29
   * - die outline, held since RTL freeze
     - 2,439,000 to 2,440,300 um2
     - 2208.90 x 1104.45 um (2,439,620 um2)
     - the same
     - the same
   * - macro area
     - 1,331,000 to 1,333,000 um2
     - 1,331,927 um2
     - 1,331,927 um2
     - 1,331,927 um2
   * - cells
     - about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic)
     - 65,066 synthesized, 549,671 um2 of cells after routing
     - 65,539 in the reference synthesis, 562 added by the ECO, 555,510 um2
     - 65,539 in 1.1's reference synthesis, 552,816 um2
   * - ECO goals: cells added, removed, resized, moved, nets rerouted
     - each release's own (1.1: at most 700, 0, 0, 0, 1,000)
     - --
     - 562, 0, 0, 0, 813
     - 42, 115, 193, 1, 477 (goals at most 150, 134, 346, 1, 700)
   * - setup at ss, both modes
     - met
     - +0.164 ns
     - +0.163 ns
     - +0.146 ns
   * - hold at ss, tt and ff, both modes
     - met
     - +0.080 ns (shift at ff)
     - +0.082 ns (shift at ff)
     - +0.092 ns (func and shift at ff)
   * - port register skew
     - 0.5 ns with macros
     - 0.116 ns (clk_core, func at ss)
     - 0.119 ns
     - 0.067 ns (clk_core, func at ss)
   * - slew and capacitance
     - Liberty, SDC 0.5 ns
     - no pin over at any corner in either mode, worst 0.466 ns at ss
       (``u_symbuf.ram1.macro/addr0[4]``), no capacitance miss
     - no pin over, worst 0.4664 ns on the same pin, no capacitance miss
     - no pin over, worst 0.4662 ns on the same pin, no capacitance miss
   * - clock-pin slew at tt
     - 150 ps
     - 129.7 ps
     - 134.0 ps (``u_carrier.u_lock.magnitude_q[8]``)
     - 134.0 ps (the same pin)
   * - clock insertion (project check)
     - at most 3.5 ns
     - 3.470 ns ss, 1.934 tt, 1.298 ff
     - 3.470 ns ss, 1.934 tt, 1.299 ff
     - 3.111 ns ss (release target 3.3), 1.748 tt, 1.177 ff
   * - skew among unscheduled sinks (project check)
     - at most 0.6 ns
     - 0.303 ns ss, 0.166 tt, 0.106 ff
     - 0.303 ns ss, 0.163 tt, 0.105 ff
     - 0.243 ns ss, 0.134 tt, 0.088 ff
   * - SRAM clock offsets against the schedule (project check)
     - within 0.2 ns
     - 12 of 12 pins within, at every corner
     - 12 of 12
     - 12 of 12, at most 0.115 ns from plan
   * - hold buffers (project check)
     - under 8% of cell area
     - 0.08%
     - 0.08%
     - 0.08%
   * - final region densities (project check)
     - at most 66%
     - west 63.6%, middle 61.1%, east 56.9%
     - west 63.6%, middle 62.2%, east 56.9%
     - west 63.0%, middle 62.0%, east 56.7%
   * - power in the workload
     - estimate
     - 161.4 mW, 81.9 mW of it in the SRAMs (estimate)
     - 162.0 mW, 81.9 mW in the SRAMs (estimate)
     - 160.6 mW, 81.9 mW in the SRAMs (estimate), clock network 9.63 mW
       against 11.06 on 1.1 (goals 161.0 and 10.06)
   * - static IR drop, fed at the west and east met5 pins
     - at most 2.5% per rail
     - 0.47% (8.4 mV), estimate
     - 0.47% (8.43 mV), estimate
     - 0.46% (8.31 mV), estimate
   * - routing, DRC, LVS
     - clean
     - clean (SRAMs as the kit's black boxes)
     - clean
     - clean
   * - antennas
     - clean
     - clean
     - clean
     - clean
   * - crossings, structure, grid, sdc, constrained
     - clean
     - pass in both modes
     - pass in both modes
     - pass in both modes
   * - scan chains (project check)
     - 8 chains, domains apart
     - 8 chains, 4,863 flops, shift simulation passes
     - 8 chains, 4,908 flops, shift simulation passes
     - 8 chains, 4,908 flops, shift simulation passes
   * - four-state start-up (project check)
     - no unknown control output
     - pass
     - pass, on the patched copy
     - pass, on 1.1's patched copy
   * - hand-off views read back (project check)
     - no mismatch
     - 0 misses over 121 ports and 3 corners
     - 0 misses over 121 ports and 3 corners
     - 0 misses over 121 ports and 3 corners

Notes on the table:

- Mutants 6 and 12 survive in every release and are proved equivalent
  (``tests/mutants/``). On 1.0.1, mutant 99 is caught by reset_stale. On 1.1
  the two survivors are in frozen units, and none survives in the new
  logic. The function, sources and bench of 1.2 are those of 1.1.
- Equivalence on 1.1 and 1.2 is against the patched RTL's synthesis with
  the released settings.
- In the RTL check, the next states of the registers counted in the table
  rest on 64 random runs of 20,000 cycles, not on a proof.
- The SRAM share of power is 21.9 mW from their typical views under the
  workload and 60 mW that the configuration adds at the specification's
  10 mW a macro. The IR drop takes the same 10 mW a macro.
- Each ECO has its own goals and frozen layout. Release 1.1 holds pins,
  order, outline, placement and clock tree. Release 1.2 holds pins, order,
  outline and the place of every released cell but the balance, trim and
  delay buffers it takes out and the one gate it moves.
- The clock insertion target of 1.2 is the plan's 3.3 ns at ss, checked by
  ``eco/clock/check_targets.py`` on the reports of
  ``flow/check_clocks.tcl``. The specification's 3.5 ns holds for every
  release.
- The design is flat, so flat timing across a hierarchy does not apply.

Stage times
===========

The run release-1.0.1 is the reference for a ``make signoff`` from an empty
build folder. It took about 7 h 40 min, and its stage times were taken on
cores shared with other runs, so a run with the machine to itself should
be shorter:

=============== ==========
Stage           Time (s)
=============== ==========
synthesis       123
floorplan       8
placement       1,560
clock tree      421
global route    2,184
detailed route  4,607
ECO stage       7,910
slew ECO        5,730
trim ECO        2,289
GDS             54
=============== ==========

Sign-off, the project checks and the views took the rest. Release 1.1's
stages on lock record 2 took 996 s (``lock_eco``), 1,118 s (``lock_repair``)
and 46 s (``lock_gds``), its sign-off about 26 minutes and its project
checks with the views about 20. Release 1.2's stages, rebuilt alone in
clock rebuild 1, took 100 s (``clock_extract``), 107 s (``clock_plan``),
897 s (``clock_eco``), 495 s (``clock_repair``) and 47 s (``clock_gds``),
its sign-off about 26 minutes and its project checks with the views about
11, 3,858 s in all.

Open items of releases 1.1 to 1.3
=================================

The ECO scripts of these releases run at 1a6f534 and are outside the build
from release 1.4 on. Their layouts leave these items open:

- Release 1.3 misses sign-off's slew limit on two rerouted nets, its
  ``nets_rerouted`` goal and its own slew target on three nets (power
  record 1). The fix to finish is ``make power_fix``, a stage on the routed
  database that sizes the drivers of slow rerouted nets back or up, not yet
  in the chain to the GDS. Its first try stopped in legalization (DPL-0033),
  since a larger cell does not fit at its origin beside locked cells.
- On 1.3, the ECO's incremental global route lays the clock leaves of
  resized registers again, though the ECO keeps clock wires (review P1).
  Every clock figure stayed within 8 ps of 1.2.
- On 1.3, ``eco/power/check_plan.py`` writes held names without the escapes
  of bus bits, so a second plan attempt would not hold them (review P5).
  The plan of record needed one attempt.
- On 1.2, the split tree is timed only by the project clock check after
  the route (review finding C1), and no second balance round follows.
- On 1.2, the repair stage times the functional mode with the scan enable
  free, and sign-off alone judges shift mode (hold +0.092 ns at ff).
- In 1.0.1 and 1.1, balance padding holds insertion at 3.470 ns at ss (1.2
  takes it out).
- ``net2784`` (buf_8 ``wire2793``) keeps 24 antenna diodes, because removing
  them reroutes the net.
- On 1.1, coupling into clk_reg's root delays its mean by 0.069 ns at ss
  (1.2 reroutes it), and the lock repair's new nets have no parasitics
  until the route, so sign-off judges them.
- A ``make signoff`` of 1.0.1 to 1.3 from an empty build folder does not
  fit in one working session. Empty build 1 (``runs/empty-build-1.rst``)
  took 8,005 s from synthesis to the end of the detailed route, with
  1.0.1's checksums, and 1.0.1's ECO, slew and trim stages took about 4 h
  more in release-1.0.1.
