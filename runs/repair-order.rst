=====================================
Repair, antennas and routing in order
=====================================

Signoff-2 failed setup at ss by 1.782 ns on 9 endpoints in the deskew
address logic, with 2,728 pins over the 0.5 ns slew limit and 17 over
their capacitance limit. The eco-1 stage had repaired on route-1's
extracted wires and then routed the whole block again, so the
``clkbuf_1`` wire buffers it had sized drove new and longer wires
(``runs/signoff-second.rst``). The worst slews, up to 6.8 ns, were on nets
that antenna diodes loaded after the last repair, and the flow had put in
4,869 diodes at a 30% ratio margin.

Order
=====

The stages now run in this order (``flow/groute.tcl``,
``flow/droute.tcl``, ``flow/eco.tcl``):

1. global route, then tree balance, repair of slew, capacitance, setup and
   hold on global-route parasitics, inside an incremental route;
2. antenna repair at a 10% ratio margin (jumpers first, then diodes), with
   dont_touch lifted so that any net can take a diode;
3. repair again on the same routes with the diodes in;
4. detailed route, with up to two antenna rounds on the router's result;
5. extraction with the sign-off rules and via resistances, repair on the
   extracted wires, legalization of the new and resized cells only, and an
   incremental global and detailed route of the nets on cells that changed.

Supply connections go into each stage that adds cells, so the ECO stage
holds only the timing repair. Each SRAM select and write enable gets a
``buf_2`` at its pin, so the net into the macro's small gate stays short
(the csb0 antenna of signoff-2).

Two traps met on the way. Repair on global-route parasitics with the router
not in incremental mode rerouted the whole design after each repaired net
(``grt::FastRouteCore::run`` under ``RepairDesign::repairNet`` in a stack
taken after 20 minutes), and so did a run in which parasitics were
estimated again inside the incremental route. Estimating once before
``global_route -start_incremental`` and repairing inside it, as f71dedb
did, took 7 minutes for the whole stage. Inserting buffers at a location
before the legalizer was set up in the session crashed OpenROAD (SIGFPE in
``dpl::Opendp::pointOffMacro``); a ``detailed_placement`` on the legal
placement before the global route sets it up.

Estimates against extraction
============================

Route-2 (flow d4b78f5, ``/var/cache`` only) routed clean, with 0 DRC and 0
antenna violations after one diode round, and 2,042 diodes in all (4,869
at eco-1). Its global-route stage had ended with setup met and 159 pins
over the slew limit. Its extraction at ss then gave:

.. code-block:: none

   worst slack max -1.153
   u_carrier._544_/X                       0.50    1.65   -1.15 (VIOLATED)

and 10,034 pins over the slew limit. The net behind the worst slew carried
55.7 fF of wire in the global-route estimate and 152.7 fF extracted. The
cause is the wire model: the estimates took each layer's capacitance from
the technology LEF, about 0.08 fF/um, where the extraction with the
sign-off rules at ss gives 0.17 to 0.22 fF/um. Every stage before
extraction therefore saw slews and wire delays at under half their routed
value. A least-squares fit of each routed net's extracted capacitance to
its wire length by layer (``flow/fit_layer_rc.py``, 12,398 nets of at
least 30 um, r2 0.983) gives:

========= ================ ==================
Layer     LEF (fF/um)      fitted (fF/um)
========= ================ ==================
met1      0.085            0.186
met2      0.078            0.174
met3      0.086            0.218
met4      0.076            0.205
========= ================ ==================

``set_wire_estimates`` in ``flow/settings.tcl`` sets these for every
stage before extraction. On route-2's global routes the calibrated
estimate puts the same net at 140.9 fF and 1.53 ns, against 152.7 fF and
1.65 ns extracted.

The ECO stage on route-2's extraction found 7,676 slew violations at its
20% margin, resized 7,121 cells, inserted 310 buffers and brought setup to
+0.050 ns before routing, and then had 16,645 nets to route again. Its
incremental global route was still at work after 10 minutes and was stopped
by hand; the same happened to closing-1, ``make signoff`` at d4b78f5 in a
clean checkout, which reproduced route-2's figures stage for stage up to
that point and was stopped to free the cores for closing-2. The ECO stage
now routes the whole block again past 3,000 changed nets (00a9dde). The
run closing-2 is the first with calibrated estimates.
