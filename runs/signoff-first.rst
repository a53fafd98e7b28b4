==============================
Signoff-1: the first full run
==============================

``signoff run signoff/conch_demod.toml -j 13 --record`` on the route-1 database and GDS
(commit d08cd0a plus the records), 17 minutes. SIGNOFF FAIL: 23 checks passed, and grid, ir,
slack, clocks, electrical and sdc failed. Routing (0 markers), antennas, DRC and LVS passed on
the first GDS, as did the function, logic, equivalence and gate-level checks on the final
netlist.

::

  FAIL  grid         6 of 7 items passed, 68 s
        fail pins: 204 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_core_u_deskew_ram0_macro_clk1_0/VGND, ...
  FAIL  electrical   11 of 19 items passed, 134 s
        fail slew/func/ss_100C_1v60: 12805 pins over; worst ANTENNA_842/DIODE 2.439 ns (at most 0.5), ...
        fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_timing.u_filter._3627_/X 234.4 fF (at most 140.1), ...
  FAIL  slack        38 of 45 items passed, 136 s
        fail setup/func/ss_100C_1v60: -0.98294 ns (at least 0), u_deskew.in_valid$_DFF_PN0_/Q to u_deskew.address[22]$_DFF_PN0_/D; 14 of 9977 endpoints miss, by 5.89 ns in all
        fail hold/shift/ss_100C_1v60: -0.41211 ns (at least 0), u_bridge.cfg_wdata[7]$_DFFE_PP_/Q to u_cfg.cr_freq[7]$_DFFE_PN0P_/D; 6 of 14855 endpoints miss, by 0.8751 ns in all
        fail output_hold/shift/ss_100C_1v60: -0.32175 ns (at least 0), u_bridge.reg_rdata[2]$_DFFE_PN0P_/Q to reg_rdata[2]; 9 of 42 endpoints miss, by 1.561 ns in all
  FAIL  clocks       9 of 13 items passed, 223 s
        fail slew/func/tt_025C_1v80: 235.81 ps (at most 150), u_timing.u_detector.middle_stage[1]$_SDFF_PP0_/CLK; 4 of 4863 pins over
        fail port_skew/shift/ss_100C_1v60/clk_scan: 2.9359 ns (at most 1.5), u_bridge.cfg_wdata[2]$_DFFE_PP_/CLK at 0.8213, mean 3.757; 52 of 4863 port registers over
  ERROR ir           0 of 1 items passed, 383 s
        error run: the current of clk_core_u_deskew_ram0_macro_clk1_0, ... cannot be counted, since their supply pins are on no supply net

Causes
======

- **grid, ir.** The clock tree script marks its trunk and SRAM clock buffers dont_touch, and
  ``global_connect`` skips dont_touch cells, so 51 cells had no supply connection in the
  database (the rails reach them in the layout, so LVS passed).
- **electrical, setup.** Extracted wires are much heavier than the placement and
  global-route estimates that the repair used. The worst setup path, in the deskew address
  logic, ends in a ``buf_4`` driving 312 fF at a 1.33 ns slew. The slews past the 0.5 ns
  limit are mostly on long nets and on nets that carry several antenna diodes.
- **shift hold, shift port skew.** In shift mode one scan clock drives both trees. The
  ``clk_reg`` registers arrived at 0.82 ns and the ``clk_core`` ones at about 3.8 ns, so the
  crossings from ``clk_reg`` to ``clk_core`` missed hold and the 52 ``clk_reg`` port registers
  lay 2.9 ns from the mean.
- **clock slew.** One leaf of the detector's tree drives four flops at 236 ps at tt.
- **sdc.** The two items already listed for the early run: the locked limits give the port
  budgets in ``func`` only.

Fixes
=====

A repair stage on the routed database (``flow/extract.tcl``, ``flow/eco.tcl``) extracts it
with the kit's OpenRCX rules at max and min RC, connects the supplies of every dont_touch
cell, puts delay cells at the root of the ``clk_reg`` tree until its mean arrival at ss comes
within half a cell of ``clk_core``'s (three cells, 0.87 ns to 3.60 ns against 3.98 ns), then runs
``repair_design`` and setup and hold repair on the extracted parasitics, and routes the block
again. Run signoff-2 judges its result (``signoff-second.rst``).

Figures of this run: 575,852 um2 of cells, 2,287,700 um of wire, 164.9 mW in the workload,
setup -0.983 ns at ss, hold -0.412 ns (shift, ss).
