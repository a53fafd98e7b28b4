=======================
Route-1: first full pass
=======================

The first pass from a clean build to GDS, at commit d08cd0a, with ``THREADS=8`` and
``ROUTE_THREADS=13``: place-4, the clock tree of run I (``clock-tree.rst``) with the shift-mode
hold repair, global route, detailed route, fill and the GDS.

Two attempts before it
======================

A global route on the tree of run I, before the read data buffers and the shift-mode repair,
left 280 slew misses and 24 SRAM pins over their fanout of 4 or 30 fF. The worst slews were
single nets like this one, an ``xor2_4`` in the matched filter driving a flop 390 um away, on
which antenna repair had put 15 diodes before ``repair_design`` ran::

  u_timing.u_filter._3627_ sky130_fd_sc_hd__xor2_4 1144480 644640 PLACED
      load ANTENNA_2142 sky130_fd_sc_hd__diode_2 1157820 261120
      ...
      load u_timing.u_filter.group_stage\[85\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 1145400 261120
    out net u_timing.u_filter.group\[85\] pins 17 dontTouch 0 bbox 17.48 x 394.4

Repair now runs first and antenna repair last, the SRAM read data pins each get a buffer in
placement, and ``repair_design`` keeps a 20% margin. A sign-off trial on that tree's database
stopped at its netlist reader, because the tree script named a cell and its output net alike
(``clk_core_east_1``), so clock nets now end in ``_net``. On the same database ``structure``,
``crossings``, ``equiv`` and ``gatesim`` then passed.

A detailed route of the earlier database at six threads went from 36,838 violations to 4,811
in four iterations of ten minutes each, mostly met1 shorts at first, and was stopped there.

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - place-4
     - 80,981 cells (3,198 buffers, 12,873 taps, 4,863 scan flops), 549,857 um2, 52.7% of the
       core less macros; setup +2.236 ns at ss, hold +0.050 ns at ff, ideal clocks; 211 pins
       up to 0.52 ns of slew
   * - cts
     - insertion 3.20 ns at ss, skew 0.44 ns at ss; setup +1.987 ns, hold +0.081 ns; 42 hold
       buffers in function, 142 more in shift mode (shift hold from -1.415 to +0.081 ns)
   * - groute
     - no overflow (met1 57%, met2 62%, met3 34%, met4 40% of tracks); setup +0.042 ns at
       ss, hold +0.087 ns at ff on routed estimates; 813 pins over the 0.5 ns slew limit
       after the diodes went in
   * - droute
     - 0 violations after 12 iterations (37,696, 20,679, 19,232, 4,740, 897, ... 21, 0) in 34
       minutes; 39 nets over the antenna ratio, diodes added, routed again, 0; 2,287,667 um
       of wire and 556,801 vias; 43 minutes for the stage
   * - gds
     - 35 s in KLayout

The setup path at global route is the core reset's recovery path: the release leaves
``u_core_reset``, passes a 1.2 ns hold buffer and the test-mode bypass mux, and then 17
buffers in a row that ``repair_design`` strung to reach 4,800 reset pins. It meets by 42 ps on
estimates. The final database has 3,516 antenna diodes.

.. image:: routed.png
