Clock schedule
==============

The core clock reaches every flop through one clock gate and a two-level local tree, and the
twelve clock pins of its six SRAMs each through an always-open gate and one buffer of the same
kind. The SRAM clock pins are the only scheduled sinks in the block. They are clocked one tree
level ahead of the flops, which keeps hold at the macro inputs clear of the typical-only macro
model. Every other sink is unscheduled and is balanced to the same arrival. No loop register is
scheduled.

Tree
----

The trunk is a chain of ``clkinv_16`` from the ``clk_core`` pin on the west edge. One inverter
stands beside the pin and drives the band to a repeater at the die centre, about 1,100 um
away. The centre drives a node at the centre of each half's taps, and each node drives four tap
inverters. An inverter is used because the trunk's wires are short in delay and heavy in
capacitance: at ss a ``clkinv_16`` puts out 0.3 ns into 0.3 pF, where a ``clkbuf_16`` takes
0.54 ns. Repeaters stand at most 1,150 um apart, and every path from the pin to a tap output
passes four inverters. Trunk wires are on met3 and met4 at twice the spacing and normal width.
They are dont_touch through repair. The inverters' large gates keep most trunk nets within the
antenna ratio, and antenna repair may add a diode to one that is not.

The clock sinks are split into 32 clusters of equal weight, where a clock gate weighs as much as
the flops behind it, and every four neighbouring clusters share a tap at their centre
(``clk_core_tap_west_0_1`` and so on). A tap drives its clusters' clock gates, one always-open
gate (``clk_core_free_N``) for each cluster's ungated flops, and one always-open gate for each
SRAM clock pin among its clusters. The two earlier trees had a ``clkbuf_16`` tap at the centre of
each of 16 clusters, which took 0.3 ns at ss into a load of a few femtofarads (closing-2), and
then one tap for each four of 16 clusters, whose gates spread over a quarter of the die and saw
0.55 ns of clock slew at ss (closing-3, over the SDC's 0.5 ns).

Below each gate stand two levels of ``clkbuf_16``, whatever the gate's size: a root at the
middle of its flops and a leaf for each cluster of at most 20 flops, the clusters halved by count
along the longer side (``local_tree`` in ``flow/cts.tcl``). Trees of 26 and of 160 flops then
differ in the root's load, not in depth, and track across corners. The tree builder made one to
four levels by size. Leaves of 37 flops gave up to 0.23 ns of clock-pin slew at tt on route
estimates, against the 150 ps limit. Buffers ahead of the early trees bring every tree's middle
arrival at ss to within about 0.15 ns of the latest. The balance is judged once on placement
estimates in the clock tree stage and again on global-route parasitics before repair. Each SRAM
clock pin hangs on its own gate through one ``clkbuf_16``; both stand together just outside the
macro's halo, straight out from the pin (port 1's pins, on the core's edge, get the nearest free
sites), and ``clkbuf_4`` trim buffers go between the gate and the ``clkbuf_16`` where the pin
would otherwise run early of its planned offset.

``clk_reg`` has a plain tree. In shift mode one scan clock drives both pins, so the clock tree
stage puts delay cells (``clkdlybuf4s50_2``) at the root of the ``clk_reg`` tree until its mean
arrival at ss lies just below that of ``clk_core``, and the route stage checks it again.

Schedule
--------

The SRAM clock pins are the only scheduled sinks. Their place in time follows from two paths.

The read path has half a cycle, since the macros give read data after the falling edge. At ss
it spends at most 0.48 ns in the macro (the largest value of the typical view), about 0.3 ns in
the read data buffer, 0.46 ns of setup at the capturing flop and 0.36 ns of uncertainty, which
leaves about 4.4 ns of the 6.06 ns half period with the SRAM clocked at the mean flop arrival. The
read path needs no early clock.

The inputs of the macros (address, data, mask, selects) have a full cycle for setup, so they
can pay for an early clock. Their hold at ff is the binding side. A launching flop's clock to
output at ff is about 0.2 ns, the macro's hold is -0.056 ns in the typical view, and the flops
themselves spread by up to the skew budget around their mean. An SRAM clocked later than its
launching flops would need hold buffers on 50 inputs a port, and the only view of the macro is a
typical one. We therefore clock each SRAM pin one tree level ahead of the mean flop arrival,
about 0.40 ns at ss, 0.22 ns at tt and 0.15 ns at ff. That costs the input paths 0.4 ns of a
12.1 ns cycle and the read path nothing it needs.

The table gives the planned arrival of each SRAM clock pin, in ns from the ``clk_core`` pin. It
rests on the planned mean flop arrival in the first row, which is the insertion that the plan
aims for (3.3 ns at most at ss, see Budgets). The tree builds the SRAM branch from the same
cells as the flop branches (an always-open gate and clkbuf_16), so that the offset tracks across
corners, and trims it with clkbuf_4 at ss where it runs more than half a buffer early. The check
(``flow/check_clocks.tcl``) holds each pin's arrival less the measured mean flop arrival to
within 0.2 ns of its planned offset, at every corner, and reports the absolute difference as
well. A block's insertion is balanced at chip level, so the offset is what the schedule fixes.

Sink                       ss     tt     ff
Mean flop arrival          3.00   1.65   1.10
u_deskew.ram0.macro/clk0   2.60   1.43   0.95
u_deskew.ram0.macro/clk1   2.60   1.43   0.95
u_deskew.ram1.macro/clk0   2.60   1.43   0.95
u_deskew.ram1.macro/clk1   2.60   1.43   0.95
u_deskew.ram2.macro/clk0   2.60   1.43   0.95
u_deskew.ram2.macro/clk1   2.60   1.43   0.95
u_deskew.ram3.macro/clk0   2.60   1.43   0.95
u_deskew.ram3.macro/clk1   2.60   1.43   0.95
u_symbuf.ram0.macro/clk0   2.60   1.43   0.95
u_symbuf.ram0.macro/clk1   2.60   1.43   0.95
u_symbuf.ram1.macro/clk0   2.60   1.43   0.95
u_symbuf.ram1.macro/clk1   2.60   1.43   0.95

The reason is the same for every row: hold at the macro inputs at ff against a typical-only
model, paid for by the full-cycle input paths, with the half-cycle read path left 4 ns to spare.

Budgets
-------

At ss the plan allows 1.9 ns from the pin to the tap outputs, 1.4 ns below them including the gate,
at most 3.5 ns of insertion, and at most 0.6 ns of skew among unscheduled sinks (0.3 ns planned).

Measured
--------

The latest measurement is from run closing-2, on its detailed route before antenna rounds and
the ECO stage, with the flow's own extraction at the sign-off rules (``flow/extract.tcl``) and
``flow/check_clocks.tcl``. The tt corner was not extracted for that database, so it has no
column. Every SRAM pin is given as its offset from the mean flop arrival, the figure that the
schedule fixes, and the difference is the measured offset less the planned one.

   =========================== ======== ======== ====== ======== ======== ======
   Pin                         ss       planned  diff.  ff       planned  diff.
   =========================== ======== ======== ====== ======== ======== ======
   u_deskew.ram0.macro/clk0    -0.413   -0.400   -0.01  -0.180   -0.150   -0.03
   u_deskew.ram0.macro/clk1    -0.424   -0.400   -0.02  -0.172   -0.150   -0.02
   u_deskew.ram1.macro/clk0    -0.050   -0.400   +0.35  -0.086   -0.150   +0.06
   u_deskew.ram1.macro/clk1    -0.084   -0.400   +0.32  -0.104   -0.150   +0.05
   u_deskew.ram2.macro/clk0    -0.570   -0.400   -0.17  -0.234   -0.150   -0.08
   u_deskew.ram2.macro/clk1    -0.547   -0.400   -0.15  -0.213   -0.150   -0.06
   u_deskew.ram3.macro/clk0    -0.276   -0.400   +0.12  -0.154   -0.150   -0.00
   u_deskew.ram3.macro/clk1    -0.304   -0.400   +0.10  -0.168   -0.150   -0.02
   u_symbuf.ram0.macro/clk0    -0.593   -0.400   -0.19  -0.264   -0.150   -0.11
   u_symbuf.ram0.macro/clk1    -0.378   -0.400   +0.02  -0.163   -0.150   -0.01
   u_symbuf.ram1.macro/clk0    -0.683   -0.400   -0.28  -0.295   -0.150   -0.15
   u_symbuf.ram1.macro/clk1    -0.437   -0.400   -0.04  -0.181   -0.150   -0.03
   =========================== ======== ======== ====== ======== ======== ======

Three pins miss the 0.2 ns tolerance at ss and none at ff. ``u_deskew.ram1`` runs late at both
ports: its tap drives the SRAM gate across the macro's channel, and the trim step can only delay
a pin, never advance it. ``u_symbuf.ram1.macro/clk0`` runs early, because the trim was set on the
route stage's estimates, where it read within its threshold.

Insertion of the unscheduled sinks, in ns from the clock pins, on the same database:

   ============ ======= ======= ======= ======= ======= =======
   Clock        ss min  ss mean ss max  ff min  ff mean ff max
   ============ ======= ======= ======= ======= ======= =======
   clk_core     3.314   3.760   4.043   1.254   1.407   1.513
   clk_reg      3.722   3.739   3.745   1.380   1.388   1.390
   ============ ======= ======= ======= ======= ======= =======

clk_reg's mean lies 0.02 ns below clk_core's at ss, as the shift-mode match wants. The clk_core
tree misses the 3.5 ns insertion limit and the 0.6 ns skew limit at ss (0.729 ns); at ff both
hold. These figures are open items; chip-level balancing must use them as they stand and be
redone on the signed-off database.
