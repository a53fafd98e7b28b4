======================================
Mend record 1: release 1.4's first run
======================================

Release 1.4 is a new run of the flow on the mended copy of the sources
(``make mend_gds``, then ``make signoff``), started at 05:07 on 2026-12-24
with the RTL of b496b62, and finished with 1.2's clock stages and the
sign-off at 0580aba. The build folder was empty at the start.
Other runs shared the machine: the tests' simulations, a CI run and the
review's simulations, at most 9 cores beside the flow.

An earlier start of the same run, with a first version of the bridge
mend whose clk_reg copy of the core reset took its assertion through two
flops, was stopped after the global route (place 687 s, clock tree 197 s,
global route 420 s). The project's bench rejected that RTL: in the
``resets`` run ``reg_ack`` rose while ``rst_core_n`` was asserted, and a
read answered 0x0000. The RTL was replaced by the single-capture bridge
and the run started again from synthesis.

Stage times
===========

================== ======== ======================================================
Stage              Time (s) Result
================== ======== ======================================================
synthesis          74       65,623 cells (1.1's reference synthesis: 65,539)
floorplan          7
placement          876      setup +0.024 ns at ss, hold +0.077 ns at ff
clock tree         225      setup +0.037 ns, hold +0.082 ns
global route       385      setup -0.050 ns (TNS -0.088), no overflow
detailed route     2,108    0 violations
ECO stage          1,692    39 electrical misses, then 23 and 7; round 3 stopped in
                            detailed placement (DPL-0036) and was not kept
slew ECO           965      7 misses, then 1, then 0
trim ECO           327      nothing to take
1.2's clock stages 594      191 clock cells removed, 170 resized, 38 added, one hold
                            buffer
GDS                28
================== ======== ======================================================

The stages from synthesis to the clock stages took 7,281 s, about two
hours, against about 7 h 40 min for release-1.0.1's on shared cores. The
ECO, slew and trim stages took 2,984 s here against 15,929 s there, since
the routed design had 39 electrical misses and no setup miss.

Sign-off
========

``make signoff`` ran sign-off on the clock stages' database with every
project check after it. Sign-off gave SIGNOFF FAIL with 27 checks passed
and two failed, and every project check passed:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 120 s
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_synth.u_stage1_gate.u_cell/GATE
         0.6654 ns (at most 0.5), u_synth.lower_half$_DFF_PN0_/D 0.6574 ns (at most 0.5)
   FAIL  rtl          5 of 6 items passed, 501 s
         fail registers: 135 of 4981 registers' next states differ from the RTL:
         u_timing.u_filter.fold[1][0], u_timing.u_filter.fold[1][10], ... and 130 more
   SIGNOFF FAIL conch_demod-mend (not signed off): 27 passed; failed: rtl, electrical

- Electrical. The clock stages move the first synthesis stage's clock
  gate ``u_synth.u_stage1_gate.u_cell`` 364 um to the centre of its two
  roots, as they did in 1.2. Here that left its enable net, which also
  feeds ``u_synth.lower_half``, at 0.665 ns. The fix is a scripted ECO
  stage on the routed database, ``mend_fix``, which runs the flow's slew
  stage again on the clock stages' result.
- RTL. In this synthesis Yosys names the matched filter's pre-add
  registers ``fold[0]`` and ``fold[1]`` with 180 bits each, where 1.1's
  reference synthesis and the RTL have ``fold[0]`` to ``fold[3]`` with 90.
  The check then pairs registers of the same name that hold different
  bits. The same two-array naming came out of every variant of the
  carrier integrator's rounding that gave the matched filter its 12,460
  cells, and four arrays of 90 came with 17,001 cells. The bench on the
  final netlist (gatesim, 24 of 24) and equiv against the synthesized
  netlist passed. The configuration now lists ``u_timing.u_filter.fold*``
  under ``[[retimed]]`` with that reason, so that random runs judge what
  they feed.

Figures
=======

Setup +0.423 ns at ss and hold +0.083 ns at ff in both modes, 159.59 mW in
the workload (an estimate), cell area 548,433 um2, wire length
1,919,840 um. Clock insertion at ss 3.289 ns (1.2's own target 3.3 ns),
skew 0.300 ns among unscheduled sinks at ss, and every SRAM clock within
0.102 ns of its planned offset at ss (0.053 at tt, 0.039 at ff). The GDS MD5 was
903c68c4e955fbba8f3f7579d3ff7a4e.
