================================
Eco-1 and signoff-2
================================

Eco-1 is the repair stage of commit f71dedb on the route-1 database (``make eco``, 62
minutes at 13 threads), and signoff-2 the full sign-off run on its result and GDS (``-j 14
--record``).

Eco-1
=====

The stages ran one by one, not as one ``make signoff`` from a clean checkout. After
``flow/backend.tcl`` gained the eco stage's settings, the cts, groute and droute stages of
route-1 were marked current without running again, because their scripts read none of the new
settings; a clean build reruns them.

The stage extracted route-1 with the kit's OpenRCX rules. Before repair, setup was -0.974 ns at
ss and hold +0.023 ns, as in signoff-1. It then:

- connected the supplies of the 51 dont_touch clock cells;
- put three ``clkdlybuf4s50_2`` at the ``clk_reg`` root, which moved the clk_reg registers'
  mean arrival at ss from 0.87 ns to 3.60 ns against clk_core's 3.98 ns;
- repaired 7,353 slew misses (6,810 cells resized, 321 buffers), 2 setup endpoints and 19
  hold endpoints.

About a third of the nets changed (30,716). The first attempt rerouted only those, and its
incremental global route was still at work after 30 minutes, disabling the trunk's
non-default rule net by net, so it was stopped. The stage now destroys every signal wire and
routes the block again: a new global route with no overflow (met1 61%, met2 67%), 1,353 more
antenna diodes, a detailed route to 0 violations, and two antenna rounds that left one net.

Signoff-2
=========

SIGNOFF FAIL, with grid, ir, hold in both modes and the shift-mode port skew now passing::

  FAIL  antenna      0 of 1 items passed, 125 s
        fail nets: 1 nets break an antenna rule: net874 on met3 at u_deskew.ram1.macro/csb0 (ratio 9694.93, at most 6773.12)
  FAIL  electrical   7 of 19 items passed, 152 s
        fail slew/func/ss_100C_1v60: 2728 pins over; worst ANTENNA_4439/DIODE 6.816 ns (at most 0.5), ANTENNA_4437/DIODE 6.816 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 17 pins over; worst wire2078/X 365.4 fF (at most 81.49), u_timing.u_basis._57_/Y 452.1 fF (at most 270.1)
  FAIL  slack        44 of 45 items passed, 155 s
        fail setup/func/ss_100C_1v60: -1.7817 ns (at least 0), u_deskew.in_valid$_DFF_PN0_/Q to u_deskew.address[15]$_DFF_PN0_/D; 9 of 9978 endpoints miss, by 6.235 ns in all
  FAIL  clocks       11 of 13 items passed, 252 s
        fail slew/func/tt_025C_1v80: 243.33 ps (at most 150), u_timing.u_detector.middle_stage[1]$_SDFF_PP0_/CLK; 4 of 4863 pins over

The remaining setup path runs through two ``clkbuf_1`` wire buffers that the repair chose for
the old route's wires. On the new wires they drive 76 and 115 fF at 1.4 and 2.1 ns of slew::

     1   76.1370    1.3935    1.1517    7.8059 ^ wire1989/X (sky130_fd_sc_hd__clkbuf_1)
     5  114.7490    2.0906    1.7260   15.9004 ^ wire1822/X (sky130_fd_sc_hd__clkbuf_1)
    12   75.0323    0.3569    1.0743   16.9747 ^ wire637/X (sky130_fd_sc_hd__buf_4)

So repair and routing must not be separated by a new route. The next round has to repair on the
routed wires and reroute only what changed (a smaller repair, or the incremental global route
with the trunk's rule dropped beforehand), and to keep antenna diodes off weakly driven nets.

The project's checks on the same database (``make checks``, extracted wires from signoff-2):

.. list-table::
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
   * - insertion (at most 3.5 ns)
     - 4.571 (miss)
     - 2.496
     - 1.615
   * - skew among unscheduled sinks (at most 0.6 ns)
     - 0.872 (miss)
     - 0.470
     - 0.286
   * - taps (1.5 ns budget at ss)
     - 2.00 to 2.68 (miss)
     - 1.10 to 1.48
     - 0.72 to 0.97
   * - SRAM pins against the plan (within 0.2 ns)
     - 0.76 to 1.57 late (miss)
     - 0.38 to 0.79 late (miss)
     - 0.21 to 0.45 late (miss)
   * - clk_reg mean against clk_core mean
     - 3.94 against 4.08
     - 2.19 against 2.24
     - 1.45 against 1.47

The clock tree is slower on extracted wires than on the estimates it was built with: the
trunk nets carry 280 to 520 fF, with diodes, and the global route dropped their non-default
rule. Utilization is 46.0% at the floorplan; hold buffers are 0.30% of the cell area; the
final densities are 70.6% west, 66.8% middle and 63.7% east (66% limit). Scan chains trace
cleanly (8 chains, 4,863 flops), the scan shift simulation passes on the final netlist, and so
does the four-state simulation.
