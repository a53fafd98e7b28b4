=========
Closing-3
=========

Closing-3 is ``make signoff`` in a clean clone at b056d27: the matched filter mapped for delay
(47656bd), tree C of ``runs/clock-tree-3.rst`` (quarter taps, two levels under every gate,
leaves of 40, a gate beside each SRAM clock pin), robust legalization and the fine clk_reg
match. Its route stage stopped once on a repair buffer that the legalizer could not place
(``DPL-0036``), which b056d27 mends. Its ECO stage stopped on congested guides after the
incremental global route (``DRT-0352``), so the ECO-stage commits c71c3ea, f6812f7 and f736f25
were taken into the clone, and the stage then kept the routed database, as its rule asks when
the repair's route stops. The run therefore stands on no single commit of the repository.

Stages
======

========= ========= ====================================================================
Stage     Time      Result
========= ========= ====================================================================
synthesis 70 s      65,066 cells; the matched filter 12,407 cells (11,914 mapped for area)
placement 916 s     setup +0.080 ns at ss on calibrated estimates, 521,348 um2, 50.3%
tree      201 s     insertion 3.37 ns, skew 0.24 ns at ss on placement estimates
route     1,214 s   no overflow, setup -0.248 ns (TNS -2.3) and hold +0.084 ns on estimates
detailed  2,483 s   0 violations; 168 diodes in the two antenna rounds
ECO       --        repair added 8 cells and changed 290 nets; its route stopped
                    (``DRT-0352``), so the routed database was kept
========= ========= ====================================================================

Sign-off
========

SIGNOFF FAIL, with 24 checks passed, DRC and LVS among them. The figures from
``report.json``:

=============================== =================== ========================================
Figure                          Closing-3           Limit
=============================== =================== ========================================
setup, worst at ss              +0.335 ns           met (closing-2: -1.190 ns)
hold, worst (ff, shift)         +0.079 ns           met
slew at ss                      89 pins over        0 (worst: an SRAM's port 1 select, 0.88 ns)
slew at tt                      1 pin               0 (the same select, 0.51 ns)
capacitance                     0 pins              0
clock-pin slew at tt            211.7 ps, 1,309     150 ps
                                of 4,863 pins
antenna nets                    1 (net2961 to       0
                                ``u_deskew.ram1``
                                ``addr0[0]``, met4)
clock skew at ss                0.280 ns            0.6 ns
port register skew, func at ss  0.071 ns            0.5 ns (with macros)
power in the workload           158.5 mW            estimate, SRAMs at 10 mW each
static IR drop                  0.45% (8.2 mV)      2.5%, an estimate
DRC, LVS, routing               clean               clean
=============================== =================== ========================================

The slack and electrical checks also failed on two rows of ``signoff/pending`` under which
nothing failed any more (setup at ss and capacitance), which must go.

The project's checks all passed on the sign-off parasitics: the scan chains and the shift and
four-state simulations, the area check (hold buffers 0.08%, regions 62.6%, 60.6% and 56.5%
against 66%), and the clock checks at every corner:

============================ ========= ========= =========
Figure, sign-off's SPEF      ss        tt        ff
============================ ========= ========= =========
insertion, worst sink        3.326     1.855     1.254
taps                         1.49-1.62 0.86-0.94 0.60-0.65
skew, unscheduled clk_core   0.279     0.148     0.111
clk_core mean                3.170     1.779     1.196
clk_reg mean                 3.317     1.838     1.227
SRAM pins off their offset   0 of 12   0 of 12   0 of 12
============================ ========= ========= =========

What it left, and the fixes taken into closing-4:

- The flops' clock-pin slew at tt: the leaves of 37 flops. Closing-4 has leaves of at most 20
  under 32 clusters (tree H).
- The gates' clock slew across a quarter, 0.55 ns at ss on the route stage's estimates; on
  sign-off's extraction no gate clock pin was over 0.5 ns, but the margin was thin. Tree H has
  a tap for every four of 32 clusters.
- The select nets of the SRAMs' port 1, whose ``buf_2`` stands 400 um from the pin: ``buf_8``.
- About 50 logic pins between 0.5 and 0.8 ns after the repair at a 5% slew margin: 10%.
- Port 1 clock pins at 0.52 to 0.54 ns behind a trim buffer in front of the pin: trims now go
  ahead of the pin's own ``clkbuf_16``.
