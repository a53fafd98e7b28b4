====================================
Clock tree: trunk, SRAM branch, clk_reg
====================================

Signoff-2 measured clk_core at 4.571 ns of insertion and 0.872 ns of skew
at ss on extracted wires, the taps at 2.0 to 2.68 ns against the plan's
1.5 ns, and every SRAM clock pin 0.21 to 1.57 ns later than the schedule
(``runs/signoff-second.rst``). The causes, read in that run's clock paths
and in ``flow/cts.tcl`` as it stood at f71dedb:

- The pin buffer ``clk_core_trunk_0`` drove the whole run to the die
  centre on one net, and the two node buffers each drove eight taps across
  half the die. A ``clkbuf_16`` at ss took 0.48 ns into 298 fF and
  0.83 ns into 524 fF, and each tap another 0.81 ns into 446 fF:

  .. code-block:: none

        2    0.298    0.315    0.477    6.623 v clk_core_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
       11    0.524    0.532    0.833    7.456 v clk_core_east_1/X (sky130_fd_sc_hd__clkbuf_16)
       10    0.446    0.459    0.814    8.271 v clk_core_tap_15/X (sky130_fd_sc_hd__clkbuf_16)

- The trunk's double width added capacitance where the drivers were bound
  by it, global routing dropped the rule, and antenna repair released the
  trunk's dont_touch so that diodes landed on it.
- Tree balance and the SRAM schedule were judged on placement estimates,
  which the extraction exceeded by a factor of two or more (see
  ``runs/repair-order.rst`` for the cause).
- The schedule recorded the first tree's arrivals rather than a need.

Fix
===

- The trunk is a chain of ``clkinv_16`` from the pin: one beside the pin,
  a repeater at the die centre, a node at the centre of each half's taps
  and a sub-node at the centre of each quarter's. At ss an inverter of
  that size puts out 0.3 ns into 0.3 pF where the buffer takes 0.54 ns,
  and the repeaters stand at most 1,150 um apart. Every path to a tap
  holds four inverters, so the taps stay ``clkbuf_16``. The rule is double
  spacing at normal width on met3 and met4. The trunk was first held
  dont_touch through antenna repair as well, to keep diodes off it, but in
  closing-2 one trunk net broke the ratio and the repair stopped on it
  (``ODB-0373 Attempt to connect iterm to dont_touch net
  clk_core_east_0_1_net``), so the mark is lifted for antenna repair again
  and a trunk net may take a diode.
- The SRAM schedule is derived from the read path's half cycle at ss and
  the macro-input hold at ff, written before the tree is built
  (``doc/clock_schedule.rst``): each pin one tree level ahead of the mean
  flop arrival, 0.40 ns at ss. Each SRAM gets an always-open gate and a
  ``clkbuf_16`` per clock pin, the tree's own cells, and ``clkbuf_4`` trim
  buffers where a pin would run early of its offset. The check holds each
  pin's offset from the mean flop arrival to 0.2 ns.
- The delay cells that match clk_reg's mean arrival to clk_core's for shift
  mode are placed in the tree stage, where the ECO stage used to put them.
- Balance, trim and the clk_reg match run in the tree stage on placement
  estimates and again in the route stage on global-route parasitics
  (``flow/clock_balance.tcl``). The balance target is fixed at the first
  round, since a target taken anew each round rose by the overshoot of the
  trees it had just delayed (0.06 ns a round in a first trial).

Trials and results
==================

Cts-J and groute-2 used the tree above on the area-mapped netlist, before
the wire estimates were calibrated (run route-2, in ``/var/cache`` only,
flow at d4b78f5). Figures from ``flow/check_clocks.tcl``:

========================== ============ ============ ============ ============
Figure at ss               signoff-2    route-2, GR  route-2,     limit or plan
                           (extracted)  estimates    extracted
========================== ============ ============ ============ ============
insertion, worst sink      4.571        3.083        3.712        3.5
taps                       2.00-2.68    1.31-1.43    1.71-1.89    1.5 (plan)
skew, unscheduled clk_core 0.872        0.564        0.585        0.6
SRAM offsets off plan      12 of 12     0 of 12      6 of 12      0.2 ns
clk_reg mean less clk_core --           -0.14        -0.58        just below
========================== ============ ============ ============ ============

At tt and ff the global-route estimates gave 1.759 and 1.217 ns of
insertion and 0.325 and 0.223 ns of skew. Trunk nets carry 69 to 230 fF
extracted (280 to 520 fF at signoff-2) and the tap nets 2 to 166 fF.

The extraction still took the tree 0.6 ns past its estimate, and the trim
and the clk_reg match, which were set on that estimate, came out wrong by
as much: two SRAM pins arrived 0.3 ns after the mean flop arrival instead
of 0.4 ns before it. That is the estimate error of
``runs/repair-order.rst``, and the run closing-2 builds the same tree on
calibrated estimates.
