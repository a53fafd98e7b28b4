==============
Power record 1
==============

Release 1.3's first run of record: ``make signoff`` at 224ec93 on clock record 1's build, with the
plan, ECO, repair and GDS stages of the first trial. ``make power_plan`` and ``make power_eco``
had built them from the content of e4d73c9 and 224ec93 before the commit, and ``make signoff``
found them unchanged and ran the repair, the GDS, sign-off and the project checks. It gave
SIGNOFF FAIL with two failed checks, and one project check failed, so 1.3 is not released.

Stages
======

======================== ========== ==========================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================
``power_extract``        75         1.2's database at the max, nominal and min rules
``power_plan``           1,116      4,057 cells resized (154 registers), one attempt, 0 misses
``power_eco``            3,846      9,557 nets to route, 0 violations, 65 diodes in 3 rounds
``power_repair``         189        nothing to repair, the ECO's database stands
``power_gds``            48         ad3665a3ba235dbc1374f7830f02df29
======================== ========== ==========================================================

The plan's rounds took 3,158, 2,517, 1,851, 1,058, 500 and 227 cells down at 3.0 to 0.5 ns and
put 1,706, 1,272, 946, 501, 332 and 185 of them back, mostly for slew. The first plan made
through ``make`` (before the slew check looked three stages ahead) had 219 cells listed by
``eco/power/check_plan.py`` on its first attempt and 54 on its second, so that check was seen to
fail on real input. It was stopped and the plan made again. On the ECO's own extraction the
repair stage read setup +0.1677 ns at ss and hold +0.0921 ns at ff, with no endpoint under zero.

Sign-off
========

``signoff run signoff/conch_demod_power.toml --record`` (12 cores, ``runs/excerpts/power-record-1-signoff.txt``)::

  FAIL  electrical   17 of 19 items passed, 439 s
          fail slew/func/ss_100C_1v60: 6 pins over; worst ANTENNA_1700/DIODE 0.5184 ns (at most 0.5), u_deskew.capture[1][18]$_DFF_P_/SCD 0.5184 ns (at most 0.5)
  FAIL  goals        17 of 18 items passed, 0 s
          fail nets_rerouted: 10639 (at most 10100)
  SIGNOFF FAIL conch_demod-power (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record

Every other check passed: frozen (logic, pins, order, outline, placement and clock tree against
1.2), equivalence, RTL, gate-level runs, bench, coverage, mutants, timing at every corner in both
modes, clocks, DRC, LVS, antennas, routing, power and IR drop.

================================= ============ ============ =====================
Figure                            1.2          1.3          Goal
================================= ============ ============ =====================
``power_mw``                      160.606      158.705      at most 159.17
``combinational_power_mw``        48.092       46.272       at most 46.74
``sequential_power_mw``           20.990       20.905       at most 20.95
``clock_power_mw``                9.628        9.631        at most 9.64
setup at ss                       +0.146       +0.168
hold at ff                        +0.092       +0.092
cell area (um2)                   552,816      536,429
``cells_resized``                 --           4,057        at most 4,057
``nets_rerouted``                 --           10,639       at most 10,100 (miss)
================================= ============ ============ =====================

The saving is 1.90 mW against the predicted 1.94 mW, with 0.03 mW more in the combinational
logic than predicted, since the rerouted nets carry a little more wire. The power figures are
estimates, since the SRAMs' share rests on their typical view and 10 mW a macro.

Project checks
==============

Scan chains, the shift simulation, four-state start-up, the clock checks at ss, tt and ff, 1.2's
clock targets, area and the views read back all passed (``runs/excerpts/power-record-1-checks.txt``).
Release 1.3's own targets failed on slew::

  port_skew_ns: 0.1183 ns, -0.4 ps from 1.2
  clock_slew_ps: 134.7260 ps, +0.7 ps from 1.2
  clocks ss: 17 figures, largest move +8.0 ps (clk_reg mean)
  clocks tt: 17 figures, largest move +5.0 ps (clk_reg mean)
  clocks ff: 17 figures, largest move +4.0 ps (insertion)
  MISS slew 0.4817 ns on a net of wire1503 (.../slews_func.tsv)
  MISS slew 0.4769 ns on a net of u_synth._226_ (.../slews_func.tsv)
  MISS slew 0.4881 ns on a net of u_synth.g_branch[3].u_branch._702_ (.../slews_func.tsv)
  release power targets: 6 misses

The same three nets miss in shift mode. The clock leaves that the route laid again (review P1)
moved no clock figure by more than 8 ps.

Diagnosis
=========

- The two nets over sign-off's 0.5 ns limit were driven by cells that the plan did not resize.
  ``u_synth.g_branch[3].u_branch.sum_row[3]`` (sdfxtp_1) drives a long scan hop to
  ``u_deskew.capture[1][18]`` and ``u_synth.g_branch[3].u_branch._805_`` (xor2_1) a local net.
  Both nets were routed again, one of them with a new antenna diode (``ANTENNA_1700``), and came
  back slower. On 1.2's wires the worst pin on the two drivers' nets stood at 0.432 and 0.489 ns
  on the project's extraction; routed again they reach 0.518 and 0.505 ns. The plan
  judged slew on the released wires, so a net that the route lays longer is not covered.
- The three release slew misses are the input nets of resized cells, driven by cells that the plan
  left alone and already slow in 1.2 (review P3 named ``_702_``'s net before the run).
- ``nets_rerouted`` counts every net whose wiring changed. The goal took the 9,557 nets of the
  resized cells and 5% more, and left out the 69 clock leaves that the ECO's incremental global
  route laid again (review P1), the nets that violation clearing and three antenna rounds routed
  again, and the neighbours that the router moved.

What failed or went unchecked
=============================

- The release is not declared. ``signoff run --release`` was not run on this build. The three
  misses stand in ``signoff/pending`` with their figures and causes.
- A fix stage on this routed database (``eco/power/power_fix.tcl``, ``make power_fix``, not yet
  in the chain to the GDS) was started and not finished in the session. It takes the
  driver of each rerouted net over 0.46 ns on the ECO's own extraction back to its released size,
  or one size up where the plan did not resize it. Its first run found 10 such drivers, and its
  legalization stopped with DPL-0033, because a larger cell does not fit at its origin beside
  its locked neighbours. It also does not select the two nets over 0.5 ns, whose loads the plan
  did not resize either. Neither the fix nor new goals are part of this record.
- ``make signoff`` from empty was running beside this record (``runs/empty-build-1.rst``).
