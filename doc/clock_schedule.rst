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

Below each gate stand two levels of ``clkbuf_16``, whatever the gate's size: a root at the middle
of its flops and a leaf for each cluster of at most 20 flops, the clusters halved by count along
the longer side (``local_tree`` in ``flow/cts.tcl``). Trees of 26 and of 160 flops then differ in
the root's load, not in depth, and track across corners. The tree builder made one to four levels
by size. Leaves of 37 flops gave up to 0.23 ns of clock-pin slew at tt on the route stage's
estimates in closing-3, against the 150 ps limit. Buffers ahead of the early trees bring every
tree's middle arrival at ss to within about 0.15 ns of the latest. The balance is judged once on
placement estimates in the clock tree stage and again on global-route parasitics before repair.
Each SRAM clock pin hangs on its own gate through one ``clkbuf_16``; both stand together just
outside the macro's halo, straight out from the pin (port 1's pins, on the core's edge, get the
nearest free sites), and ``clkbuf_4`` trim buffers go between the gate and the ``clkbuf_16`` where
the pin would otherwise run early of its planned offset.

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

The table gives the planned offset of each SRAM clock pin from the mean flop arrival, in ns, at
each corner. A block's insertion is balanced at chip level, and both reasons above (the read path
and hold at the macro inputs) are offsets from the flops, so the offset is what the schedule
fixes. These offsets were fixed before the tree was built (commit d0bc8bd), together with a
planned mean flop arrival of 3.00, 1.65 and 1.10 ns at ss, tt and ff, which gave the planned
absolute arrivals of 2.60, 1.43 and 0.95 ns that earlier versions of this table listed. The tree
builds the SRAM branch from the same cells as the flop branches (an always-open gate and
clkbuf_16), so that the offset tracks across corners, and trims it with clkbuf_4 at ss where it
runs more than half a buffer early. The check (``flow/check_clocks.tcl``) holds each pin's arrival
less the measured mean flop arrival to within 0.2 ns of its planned offset, at every corner.
Absolute arrivals appear only in the measured table below.

========================== ====== ====== ======
Sink                       ss     tt     ff
========================== ====== ====== ======
u_deskew.ram0.macro/clk0   -0.40  -0.22  -0.15
u_deskew.ram0.macro/clk1   -0.40  -0.22  -0.15
u_deskew.ram1.macro/clk0   -0.40  -0.22  -0.15
u_deskew.ram1.macro/clk1   -0.40  -0.22  -0.15
u_deskew.ram2.macro/clk0   -0.40  -0.22  -0.15
u_deskew.ram2.macro/clk1   -0.40  -0.22  -0.15
u_deskew.ram3.macro/clk0   -0.40  -0.22  -0.15
u_deskew.ram3.macro/clk1   -0.40  -0.22  -0.15
u_symbuf.ram0.macro/clk0   -0.40  -0.22  -0.15
u_symbuf.ram0.macro/clk1   -0.40  -0.22  -0.15
u_symbuf.ram1.macro/clk0   -0.40  -0.22  -0.15
u_symbuf.ram1.macro/clk1   -0.40  -0.22  -0.15
========================== ====== ====== ======

The reason is the same for every row: hold at the macro inputs at ff against a typical-only
model, paid for by the full-cycle input paths, with the half-cycle read path left 4 ns to spare.

Budgets
-------

At ss the plan allows 1.9 ns from the pin to the tap outputs, 1.4 ns below them including the gate,
at most 3.5 ns of insertion, and at most 0.6 ns of skew among unscheduled sinks (0.3 ns planned).

Measured
--------

The measurement below is from run closing-9, on sign-off's extracted parasitics of its final
database, by ``flow/check_clocks.tcl`` at each corner (``make checks``, run by ``make signoff``
at 63c8504). That database is closing-8's with the trim ECO's one round on it, and closing-8's is
closing-7's ECO database with the first round of the slew ECO on it. It keeps the tree that
closing-4 built, the one described above, since closing-7's stages up to detailed routing are
closing-4's bit for bit, and neither ECO moved or resized a cell of the tree. The slew ECO did
move or resize nine flops, by at most 4.6 um. The trim ECO sized ``u_synth.minus_imag[9]`` from
sdfxtp_1 to sdfxtp_2 and moved it and one neighbouring flop by 0.46 um. Every SRAM pin is given
as its offset from the mean flop arrival, the figure that the schedule fixes, and the difference
is the measured offset less the planned one. Every pin lies within the 0.2 ns tolerance at every
corner. The largest difference is -0.137 ns (``u_deskew.ram0.macro/clk1`` at ss). The reason for
each planned offset is the one given above.

=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pin                         ss     plan   diff.  tt     plan   diff.  ff     plan   diff.
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
u_deskew.ram0.macro/clk0    -0.426 -0.400 -0.03  -0.253 -0.220 -0.03  -0.172 -0.150 -0.02
u_deskew.ram0.macro/clk1    -0.537 -0.400 -0.14  -0.302 -0.220 -0.08  -0.200 -0.150 -0.05
u_deskew.ram1.macro/clk0    -0.328 -0.400 +0.07  -0.197 -0.220 +0.02  -0.135 -0.150 +0.01
u_deskew.ram1.macro/clk1    -0.347 -0.400 +0.05  -0.203 -0.220 +0.02  -0.138 -0.150 +0.01
u_deskew.ram2.macro/clk0    -0.421 -0.400 -0.02  -0.249 -0.220 -0.03  -0.169 -0.150 -0.02
u_deskew.ram2.macro/clk1    -0.536 -0.400 -0.14  -0.301 -0.220 -0.08  -0.199 -0.150 -0.05
u_deskew.ram3.macro/clk0    -0.391 -0.400 +0.01  -0.230 -0.220 -0.01  -0.156 -0.150 -0.01
u_deskew.ram3.macro/clk1    -0.388 -0.400 +0.01  -0.226 -0.220 -0.01  -0.152 -0.150 -0.00
u_symbuf.ram0.macro/clk0    -0.530 -0.400 -0.13  -0.310 -0.220 -0.09  -0.210 -0.150 -0.06
u_symbuf.ram0.macro/clk1    -0.439 -0.400 -0.04  -0.249 -0.220 -0.03  -0.165 -0.150 -0.02
u_symbuf.ram1.macro/clk0    -0.443 -0.400 -0.04  -0.265 -0.220 -0.05  -0.183 -0.150 -0.03
u_symbuf.ram1.macro/clk1    -0.406 -0.400 -0.01  -0.233 -0.220 -0.01  -0.156 -0.150 -0.01
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======

The check reads its planned arrivals from the schedule table alone, so the rows above, which
carry the same pin names, are not taken as a plan. Closing-9's checks passed inside
``make signoff``.

Against closing-8 no offset moved by more than 0.001 ns. ``u_symbuf.ram0.macro/clk0`` (at every
corner) and ``u_symbuf.ram0.macro/clk1`` (at ss and ff) came 0.001 ns nearer their plan, and
``u_deskew.ram3.macro/clk1`` moved 0.001 ns away from it at ss. The planned mean flop
arrival was 3.00 ns at ss, and closing-9 measured 3.29 ns (3.291 ns, against 3.290 ns on
closing-8), so the absolute arrivals run about 0.3 ns later than the planned column of the
schedule table, while the offsets hold.

Insertion of the unscheduled sinks, in ns from the clock pins, on the same database, with the
SDC's 5% derate:

============ ======= ======= ======= ======= ======= ======= ======= ======= =======
Clock        ss min  ss mean ss max  tt min  tt mean tt max  ff min  ff mean ff max
============ ======= ======= ======= ======= ======= ======= ======= ======= =======
clk_core     3.168   3.291   3.470   1.768   1.840   1.934   1.192   1.238   1.298
clk_reg      3.307   3.324   3.333   1.830   1.841   1.847   1.222   1.230   1.235
============ ======= ======= ======= ======= ======= ======= ======= ======= =======

clk_core's insertion (3.470 ns at ss) is within the 3.5 ns limit and its skew (0.303 ns at ss)
within 0.6 ns at every corner. clk_reg's mean lies 0.033 ns after clk_core's at ss, 0.001 ns
after it at tt and 0.008 ns before it at ff, as the shift-mode match wants. Chip-level balancing
should use the means of this table.

Release 1.1
-----------

Release 1.1, the carrier lock ECO on 1.0.1's routed database, keeps this tree: no cell of it is
moved, resized, added or removed, and sign-off's frozen check holds the clock tree except for
the clock pins of the 45 new registers, which hang on existing clk_core leaves, at most three
on a leaf. The measurement below is from lock record 2 (``runs/lock-record-2.rst``), by
``flow/check_clocks.tcl`` on sign-off's extracted parasitics of the ECO's final database
(``make lock_checks``, run by ``make lock_signoff``). Every pin lies within the 0.2 ns tolerance
at every corner; the largest difference is -0.141 ns (``u_deskew.ram0.macro/clk1`` at ss).

=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pin                         ss     plan   diff.  tt     plan   diff.  ff     plan   diff.
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
u_deskew.ram0.macro/clk0    -0.430 -0.400 -0.03  -0.255 -0.220 -0.04  -0.174 -0.150 -0.02
u_deskew.ram0.macro/clk1    -0.541 -0.400 -0.14  -0.304 -0.220 -0.08  -0.201 -0.150 -0.05
u_deskew.ram1.macro/clk0    -0.332 -0.400 +0.07  -0.199 -0.220 +0.02  -0.137 -0.150 +0.01
u_deskew.ram1.macro/clk1    -0.351 -0.400 +0.05  -0.205 -0.220 +0.02  -0.140 -0.150 +0.01
u_deskew.ram2.macro/clk0    -0.425 -0.400 -0.02  -0.251 -0.220 -0.03  -0.170 -0.150 -0.02
u_deskew.ram2.macro/clk1    -0.540 -0.400 -0.14  -0.303 -0.220 -0.08  -0.200 -0.150 -0.05
u_deskew.ram3.macro/clk0    -0.389 -0.400 +0.01  -0.229 -0.220 -0.01  -0.155 -0.150 -0.01
u_deskew.ram3.macro/clk1    -0.386 -0.400 +0.01  -0.225 -0.220 -0.01  -0.151 -0.150 -0.00
u_symbuf.ram0.macro/clk0    -0.534 -0.400 -0.13  -0.312 -0.220 -0.09  -0.212 -0.150 -0.06
u_symbuf.ram0.macro/clk1    -0.443 -0.400 -0.04  -0.251 -0.220 -0.03  -0.167 -0.150 -0.02
u_symbuf.ram1.macro/clk0    -0.447 -0.400 -0.05  -0.267 -0.220 -0.05  -0.184 -0.150 -0.03
u_symbuf.ram1.macro/clk1    -0.410 -0.400 -0.01  -0.235 -0.220 -0.01  -0.158 -0.150 -0.01
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======

Against 1.0.1 no offset moved by more than 0.004 ns, the move of the mean flop arrival itself
(3.291 to 3.295 ns at ss). Insertion of the unscheduled sinks on the
same database, in ns with the SDC's 5% derate:

============ ======= ======= ======= ======= ======= ======= ======= ======= =======
Clock        ss min  ss mean ss max  tt min  tt mean tt max  ff min  ff mean ff max
============ ======= ======= ======= ======= ======= ======= ======= ======= =======
clk_core     3.168   3.295   3.470   1.771   1.842   1.934   1.194   1.240   1.299
clk_reg      3.377   3.393   3.400   1.867   1.878   1.883   1.243   1.251   1.255
============ ======= ======= ======= ======= ======= ======= ======= ======= =======

clk_core's insertion stays at 3.470 ns at ss and its skew at 0.303 ns; 4,856 sinks are counted
in place of 4,811. clk_reg's arrival is later by 0.069 ns at ss: new wires of the ECO beside the
wire into its root buffer add about 10 fF of coupling, though no wire of its tree changed. Its
mean now lies 0.098 ns after clk_core's at ss, 0.036 ns at tt and 0.011 ns at ff, and every
shift-mode hold check still passes.

Release 1.2
-----------

Release 1.2, the clock power and insertion recovery ECO on 1.1's routed database
(``doc/eco_clock.rst``), keeps the trunk, the taps, the gates and the planned SRAM offsets, and
changes the cells between each gate and its flops. Every tree now balances on its latest flop at
ss against a target set by the slowest tree without padding, not on its middle against the
slowest padded tree. The 99 ``clkbuf_4`` balance buffers of 1.0.1 are gone, and 40 new ones
(``clk_eco_pad_*``) stand beside the gates of the trees that the smaller sizes do not bring
within 0.15 ns of the target. 186 leaves and 7 roots are ``clkbuf_8`` where the flops' clock-pin
slew and the leaves' input slew at tt stay under 130 ps. The slowest tree of 1.1,
``u_synth.u_stage1_gate.u_cell``, has two roots of 8 leaves each, and its gate stands at their
centre. Each SRAM clock pin keeps the trim buffers that hold its planned offset from the new mean
flop arrival, 14 of the 30, and ``clk_reg`` keeps three of its five root delay cells, so that its
mean at ss lies just under ``clk_core``'s. The wire into ``clkbuf_0_clk_reg`` is routed again with
the trunk's double spacing.

The planned offsets in the schedule table above are unchanged, since both of their reasons are
offsets from the flops, and the check holds each pin to them against the measured mean of 1.2.

The measurement below is from clock record 1 (``runs/clock-record-1.rst``), by
``flow/check_clocks.tcl`` on sign-off's extracted parasitics of the ECO's final database
(``make clock_checks``, run by ``make signoff``). Every pin lies within the 0.2 ns tolerance at
every corner. The largest difference is +0.115 ns (``u_deskew.ram3.macro/clk1`` at ss), where 1.1
had -0.141 ns (``u_deskew.ram0.macro/clk1`` at ss).

=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
Pin                         ss     plan   diff.  tt     plan   diff.  ff     plan   diff.
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======
u_deskew.ram0.macro/clk0    -0.344 -0.400 +0.06  -0.208 -0.220 +0.01  -0.141 -0.150 +0.01
u_deskew.ram0.macro/clk1    -0.452 -0.400 -0.05  -0.255 -0.220 -0.04  -0.168 -0.150 -0.02
u_deskew.ram1.macro/clk0    -0.443 -0.400 -0.04  -0.256 -0.220 -0.04  -0.173 -0.150 -0.02
u_deskew.ram1.macro/clk1    -0.463 -0.400 -0.06  -0.263 -0.220 -0.04  -0.177 -0.150 -0.03
u_deskew.ram2.macro/clk0    -0.326 -0.400 +0.07  -0.198 -0.220 +0.02  -0.135 -0.150 +0.01
u_deskew.ram2.macro/clk1    -0.432 -0.400 -0.03  -0.242 -0.220 -0.02  -0.159 -0.150 -0.01
u_deskew.ram3.macro/clk0    -0.310 -0.400 +0.09  -0.186 -0.220 +0.03  -0.126 -0.150 +0.02
u_deskew.ram3.macro/clk1    -0.285 -0.400 +0.12  -0.169 -0.220 +0.05  -0.114 -0.150 +0.04
u_symbuf.ram0.macro/clk0    -0.436 -0.400 -0.04  -0.258 -0.220 -0.04  -0.175 -0.150 -0.02
u_symbuf.ram0.macro/clk1    -0.350 -0.400 +0.05  -0.200 -0.220 +0.02  -0.132 -0.150 +0.02
u_symbuf.ram1.macro/clk0    -0.394 -0.400 +0.01  -0.236 -0.220 -0.02  -0.162 -0.150 -0.01
u_symbuf.ram1.macro/clk1    -0.321 -0.400 +0.08  -0.186 -0.220 +0.03  -0.124 -0.150 +0.03
=========================== ====== ====== ====== ====== ====== ====== ====== ====== ======

Insertion of the unscheduled sinks on the same database, in ns with the SDC's 5% derate:

============ ======= ======= ======= ======= ======= ======= ======= ======= =======
Clock        ss min  ss mean ss max  tt min  tt mean tt max  ff min  ff mean ff max
============ ======= ======= ======= ======= ======= ======= ======= ======= =======
clk_core     2.868   2.993   3.111   1.613   1.679   1.748   1.089   1.132   1.177
clk_reg      2.938   2.955   2.961   1.633   1.644   1.649   1.089   1.098   1.101
============ ======= ======= ======= ======= ======= ======= ======= ======= =======

clk_core's insertion is 3.111 ns at ss, 0.19 ns under the plan's 3.3 ns budget, and its skew
0.243 ns, under the planned 0.3 ns. The latest sink is ``u_timing.u_time.increment[15]`` on
``clk_core_free_30``, the tree whose root drives leaves spread over 380 um under the latest tap.
clk_reg's mean lies 0.038 ns before clk_core's at ss, 0.035 ns at tt and 0.034 ns at ff. Chip-level
balancing of 1.2 should use the means of this table, which are 0.30 ns (ss), 0.16 ns (tt) and
0.11 ns (ff) earlier than 1.1's.
