==============
Clock record 1
==============

Clock record 1 is release 1.2's run of record: ``make signoff`` at 1e70d63 on the build that
clock trial 2 left (``runs/clock-trial-2.rst``), so every stage of 1.0.1, 1.1 and 1.2 reported its
inputs unchanged and the run was the sign-off of ``signoff/conch_demod_clock.toml`` followed by
1.2's project checks. ``make signoff_1.0.1`` and ``make signoff_1.1`` ran on the same build in the
same hour, at 6 sign-off cores each, beside clock trial 2's stages.

Sign-off
========

SIGNOFF PASS on conch_demod-clock with 30 checks passed, the goals among them; rebuilt, levels,
faults and record had nothing to judge (the record rows were written by this run's ``--record``).
The sign-off took 31 minutes on a shared machine. Its lines are in
``runs/excerpts/clock-record-1-signoff.txt``.

.. code-block:: none

   PASS  slack        45 of 45 items passed, 268 s
   PASS  frozen       5 of 5 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS conch_demod-clock: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ============ ============ ==================
Figure (sign-off)                   1.1          1.2          Goal
=================================== ============ ============ ==================
power_mw                            162.036      160.606      at most 161.0
clock_power_mw                      11.057       9.628        at most 10.06
cells_added                         562          42           at most 150
cells_removed                       0            115          at most 134
cells_resized                       0            193          at most 346
cells_moved                         0            1            at most 1
nets_rerouted                       813          477          at most 700
setup_slack_ns (func, ss)           0.162915     0.145986     --
hold_slack_ns (ff, func and shift)  0.081935     0.091593     --
clock_latency_ns (func, ss)         3.232        2.850        --
clock_skew_ns                       0.288        0.231        --
clock_slew_ps (tt)                  134.039      134.034      --
port skew, clk_core, func at ss     0.119        0.067        --
ir_drop_pct (VDD)                   0.468        0.462        --
cell_area_um2                       555,510      552,816      --
=================================== ============ ============ ==================

The 42 cells added are the 40 balance buffers, the split tree's second root and one hold buffer.
The moved cell is ``u_synth.u_stage1_gate.u_cell``, which the frozen table excepts with its
reason.

Project checks
==============

Every 1.2 project check passed (``runs/excerpts/clock-record-1-checks.txt``): the scan chains
(8 chains, 4,908 flops) and the shift simulation through each, the four-state start-up on 1.1's
patched copy, the clock check at ss, tt and ff, the release's clock targets, the area check (44
hold buffers, 0.08% of cell area) and the hand-off views read back (0 misses over 121 ports and
3 corners).

.. code-block:: none

   ss: insertion 3.111 ns at u_timing.u_time.increment[15]$_DFF_P_/CLK, clk_core skew 0.243 ns (target 3.3 ns)
   tt: insertion 1.748 ns at u_timing.u_time.increment[15]$_DFF_P_/CLK, clk_core skew 0.134 ns
   ff: insertion 1.177 ns at u_timing.u_filter.line[173]$_DFFE_PN0P_/CLK, clk_core skew 0.088 ns
   release clock targets: 0 misses
   clock project checks: 0 failed

The older releases on the same build
====================================

``make signoff_1.1`` gave SIGNOFF PASS on conch_demod-lock (30 checks) and every lock project
check passed. ``make signoff_1.0.1`` gave SIGNOFF PASS on conch_demod (29 checks) and every
project check passed. Their ``--record`` left ``runs/signoff.csv`` unchanged.

Before the run, the release's target check was seen to fail on 1.1's clock reports (3.470 ns at ss
against 3.3 ns) and on an empty report. CI runs it on reports that it writes, one at 3.45 ns and
one without its verdict, and passes only if both fail.

Release
=======

``signoff run signoff/conch_demod_clock.toml --release`` at 10c16c2, on this build, gave SIGNOFF
PASS with 31 checks passed, the goals and the record (18 of 18 figures within 2% of
``runs/signoff.csv``) among them (``runs/excerpts/release-1.2-signoff.txt``). Release 1.2 is
declared at that commit. Its GDS has MD5 4fe3744daf8e2f01c29eeff04b3bd8b2.

Not checked
===========

The repair stage timed the functional mode with the scan enable free, so shift mode rests on
sign-off alone. No second balance round runs after the route. A ``make signoff`` from an empty
build folder was not run for this release.
