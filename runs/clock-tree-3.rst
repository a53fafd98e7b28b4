===========================================
Clock tree: two levels under every gate
===========================================

Closing-2's tree missed at ss on extracted wires with 4.04 ns of insertion and 0.73 ns of skew
(``runs/closing-2.rst``). Its clock paths, read on that run's own extraction, show where the time
went. The worst sink's path:

.. code-block:: none

     0.311    0.529 v clk_core_trunk_0/Y (sky130_fd_sc_hd__clkinv_16)
     0.346    0.875 ^ clk_core_trunk_1/Y (sky130_fd_sc_hd__clkinv_16)
     0.260    1.135 v clk_core_east_1/Y (sky130_fd_sc_hd__clkinv_16)
     0.272    1.407 ^ clk_core_east_0_1/Y (sky130_fd_sc_hd__clkinv_16)
     0.297    1.704 ^ clk_core_tap_9/X (sky130_fd_sc_hd__clkbuf_16)
     0.287    1.991 ^ clk_core_free_9/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     0.216    2.207 ^ clk_core_delay_843414/X (sky130_fd_sc_hd__clkbuf_4)
     ...      (three more balance buffers)
     0.265    3.145 ^ clkbuf_0_clk_core_free_9_net/X (sky130_fd_sc_hd__clkbuf_16)
     0.435    3.580 ^ clkbuf_1_0__f_clk_core_free_9_net/X (sky130_fd_sc_hd__clkbuf_16)
     0.449    4.029 ^ clkbuf_leaf_12_clk_core_free_9_net/X (sky130_fd_sc_hd__clkbuf_16)

Four balance buffers (0.86 ns) stood ahead of a tree of 300 flops, because the tree builder made
one to four levels under each gate by its size, and the shallow trees had to wait for the deep
ones. The cluster tap buffers took 0.3 ns into a load of a few femtofarads. Inside a single
tree the builder's arrivals spread by up to 0.48 ns. And the gate of ``u_deskew.ram1``'s SRAM
branch, placed on its first clock pin, had been legalized 870 um away from the other, which ran
0.5 ns late.

Changes
=======

- Under every gate the tree is two levels of ``clkbuf_16``, written by ``local_tree`` in
  ``flow/cts.tcl``: a root at the middle of the gate's flops and a leaf for every cluster of at
  most 20 flops, halved by count along the longer side. Trees then differ in the root's load,
  not in depth.
- The cluster tap buffers are gone. The sinks are split into 32 clusters of equal weight with
  one always-open gate each, and an inverter tap at the centre of every four clusters drives
  their gates.
- Each SRAM clock pin has a gate and a ``clkbuf_16`` of its own, beside the pin, and trim
  buffers go between the two rather than in front of the pin.
- The clk_reg match adds whole delay cells only while clk_reg stays below clk_core, then 0.2 ns
  buffers.

Trials
======

Each trial ran the tree stage alone on a placed database; the figures are from
``flow/check_clocks.tcl`` at ss on placement estimates, except where noted. Trials A to C used
closing-2's placement and the others closing-3's.

===== ================================================ ========= ====== ============ ==============================
Trial Tree                                             Insertion Skew   Taps         Notes
===== ================================================ ========= ====== ============ ==============================
c2    closing-2: 16 buffer taps, builder's trees       3.97      0.71   1.84-2.11    route stage 4.29, extracted 4.04
A     16 buffer taps, two levels, leaves of 30         3.57 (a)  --     --           taps cost 0.3 ns
B     4 inverter taps, two levels, leaves of 30        3.41      --     --           ram1 and ram3 0.7 ns late
C     as B, leaves of 40, SRAM gate per pin            3.42      0.25   1.61-1.84    closing-3's tree
E     16 inverter taps, six inverters, leaves of 24    3.81      0.24   1.89-2.14    one more level
F     as C, gates beside their tap, leaves of 24       3.56 (b)  --     --           gate drives the long wire
G     as F, inverter roots and leaves                  3.47 (b)  --     --           roots still 0.7 ns
H     32 clusters, 8 inverter taps, leaves of 20       3.49      0.24   1.75-1.89    closing-4's tree
===== ================================================ ========= ====== ============ ==============================

(a) the latest tree's middle arrival; (b) the mean flop arrival.

Closing-3 built tree C on its own placement: 3.37 ns and 0.24 ns in its tree stage and 3.57 ns
and 0.28 ns on global-route estimates. On its detailed route, with the flow's extraction at the
sign-off rules, it met every target of ``flow/check_clocks.tcl`` at ss and ff:

============================== ========= =========
Figure, closing-3 extracted    ss        ff
============================== ========= =========
insertion, worst sink          3.326     1.254
taps                           1.49-1.62 0.60-0.65
skew, unscheduled clk_core     0.279     0.111
clk_core mean                  3.170     1.196
clk_reg mean                   3.317     1.227
SRAM pins off their offset     0 of 12   0 of 12
============================== ========= =========

clk_reg's mean came out 0.15 ns after clk_core's; the route stage's match had rounded to a whole
delay cell on estimates that the extraction undercut. Tree C still had three faults, seen on
closing-3's route-stage estimates: its quarter taps drove the gates across a quarter of the
die, at 0.55 ns of clock slew at ss against the SDC's 0.5 ns; leaves of 37 flops put 0.16 to
0.23 ns of clock-pin slew at tt on the flops against the 150 ps limit; and a trim buffer in
front of a port 1 SRAM pin drove the 400 um around the macro itself, at 0.6 ns. Tree H mends
all three at 0.07 ns more insertion on placement estimates: its gates see 0.34 ns of clock
slew at ss, its flops at most 0.13 ns at tt.

The plan's split of the insertion was 1.5 ns to the taps and 1.5 ns below them. No tree has
reached its taps in 1.5 ns at ss, since the east taps lie about 2,000 um of trunk and four
inverters from the west pin, so the split is restated as 1.9 ns and 1.4 ns in ``doc/plan.rst``,
with the same 3.3 ns planned and the 3.5 ns limit unchanged.

Closing-4 built tree H on its own placement (``runs/closing-4.rst``). On sign-off's parasitics
the project's clock check found:

============================ ========= ========= =========
Figure, closing-4            ss        tt        ff
============================ ========= ========= =========
insertion, worst sink        3.465     1.934     1.299
taps                         1.60-1.71 0.93-0.99 0.64-0.68
skew, unscheduled clk_core   0.300     0.161     0.105
clk_core mean                3.294     1.841     1.239
clk_reg mean                 3.325     1.843     1.231
SRAM pins off their offset   0 of 12   0 of 12   0 of 12
============================ ========= ========= =========

Sign-off's clock check passed too, with 130.0 ps of clock-pin slew at tt on the flops (none
over 150 ps). Insertion came within 35 ps of the limit at ss, 0.14 ns more than tree C's, and
the plan's 3.3 ns is not met; that margin is what tree H paid for the slew.
