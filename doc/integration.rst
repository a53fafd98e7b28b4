=======================
Conch-DEMOD integration
=======================

Conch-DEMOD is one flat hard block, ``conch_demod``, in sky130hd. The payload processor places
four copies, one per wideband carrier, each with the channelizer abutting its west edge and the
decoder across a routing channel from its east edge. Samples come in on the west edge, symbols
leave on the east edge, and the register port, its clock and the scan ports sit on the north
edge. The block runs clk_core at 82.5 MHz and clk_reg at 25 MHz, and it is timed at ss_100C_1v60
with tt_025C_1v80 and ff_n40C_1v95 as the other corners.

The ports and registers are specified in ``doc/interface.rst``, and the function, floorplan and
budgets in ``doc/plan.rst``. This note is for the team that places the block in the chip.

The block passes sign-off on closing-9. Every measured figure below comes from closing-9 unless
the text names another run. Closing-9 ran the trim ECO stage (``make trim``,
``flow/eco_trim.tcl``) at commit 63c8504 on closing-8's database, and then ``make signoff`` at
63c8504 with an empty ``signoff/pending`` (``runs/closing-9.rst``). Closing-8's database is
closing-7's ECO database with the first round of the slew ECO on it (``runs/closing-8.rst``).
Every stage up to and including the ECO stage is closing-7's, and closing-7's stages up to
detailed routing came out bit for bit equal to closing-4's (``runs/closing-7.rst``). The block
measured here is therefore closing-8's database with the trim ECO's one round on it.

That round took the 4 nets within 1% of the slew limit or over it. It sized the a311oi_1
``u_carrier._934_`` up to a311oi_2 together with nor4_1 ``u_carrier._933_``, the driver of its
``C1`` input, to nor4_2, and the flop ``u_synth.minus_imag[9]`` from sdfxtp_1 to sdfxtp_2. It
added the buf_8 ``eco_trim_far3832``, which takes ``din0[29]`` of ``u_deskew.ram1.macro`` off the
net of the wire buffer ``wire2793``. The fourth net, ``_56225_`` at 0.500 ns, was under the
limit and was left. Counting the neighbours that it pushed, it moved or resized 7 cells and
added 1. It routed 29 nets again incrementally, without a full route, and two antenna rounds put
11 and then 7 diodes on the new net into ``ram1``'s ``din0[29]``. Against closing-8,
the timing figures at the ports, the clocks and the SRAMs moved by at most 0.007 ns (the setup
slack at the SRAM inputs at ss, from 4.044 to 4.037 ns).

Closing-9's sign-off gave SIGNOFF PASS with 29 checks passed, among them setup, hold, the clocks,
electrical slew, capacitance and fanout, DRC, LVS, routing, antennas, IR drop, power, crossings,
the testbench and equivalence. Every project check passed too (``make checks``, run by
``make signoff``). The slew check at ss, which closing-8 left open, is closed as described under
Open items.

Release 1.1
===========

Release 1.1 adds the carrier lock indicator (``doc/interface.rst``, Releases) as an ECO on
1.0.1's routed database. Its pins, their order and shapes, the outline, the supply straps and
the place of every 1.0.1 cell are unchanged, and sign-off's frozen check holds them. So
everything in this note holds for 1.1 too, except the figures in the table below. They come
from lock record 2 (``runs/lock-record-2.rst``): its sign-off on ``build/lock/repair/conch_demod.odb``,
the project checks that ``make lock_signoff`` ran after it, and ``make lock_integration_report``,
which runs ``flow/report_integration.tcl`` on that database with that sign-off's parasitics.
The SRAM figures and power are estimates, as for 1.0.1.

====================================================== ======================== ========================
Figure                                                 1.0.1 (closing-9)        1.1 (lock record 2)
====================================================== ======================== ========================
sample bus in, worst setup at ss / hold at ff          4.267 / 0.089 ns         4.264 / 0.090 ns
symbol bus out, worst setup at ss / hold at ff         5.101 / 0.254 ns         5.105 / 0.253 ns
register port in, worst setup at ss / hold at ff       18.983 / 0.108 ns        18.975 / 0.108 ns
register port out, worst setup at ss / hold at ff      19.962 / 0.375 ns        19.953 / 0.375 ns
scan in, worst hold at ff (shift)                      0.080 ns                 0.082 ns (``scan_in[7]``)
clk_core flops                                         4,811                    4,856
clk_core arrival, all flops, ss (least, mean, most)    3.017, 3.135, 3.305      3.017, 3.138, 3.305
clk_core arrival, all flops, tt                        1.684, 1.752, 1.842      1.687, 1.754, 1.842
clk_core arrival, all flops, ff                        1.135, 1.179, 1.236      1.137, 1.181, 1.237
sample and symbol bus registers' arrivals              as in Clocks             the same to 0.001 ns
clk_core port register skew at ss (sign-off)           0.116 ns                 0.119 ns
clk_reg mean arrival, ss / tt / ff                     3.166 / 1.753 / 1.171 ns 3.232 / 1.789 / 1.191 ns
insertion, worst sink, ss / tt / ff (with derate)      3.470 / 1.934 / 1.298 ns 3.470 / 1.934 / 1.299 ns
skew, unscheduled clk_core, ss / tt / ff               0.303 / 0.166 / 0.106 ns 0.303 / 0.163 / 0.105 ns
clk_core mean, ss / tt / ff (with derate)              3.291 / 1.840 / 1.238 ns 3.295 / 1.842 / 1.240 ns
clk_reg mean, ss / tt / ff (with derate)               3.324 / 1.841 / 1.230 ns 3.393 / 1.878 / 1.251 ns
scan clock: hold, clk_core to clk_reg at ff            0.128 ns                 0.123 ns
scan clock: hold, clk_reg to clk_core at ff            0.185 ns                 0.213 ns
flops' clock-pin slew at tt, worst                     129.7 ps                 134.0 ps
scan flops; chains 0 to 7                              4,863; 52, 688, 687,     4,908; 52, 694, 694,
                                                       687, 688, 687, 687, 687  694, 694, 694, 693, 693
full scan load                                         688 cycles               694 cycles (34.7 us)
power in the workload, of it in the macros             161.4, 81.9 mW           162.0, 81.9 mW
static drop, VDD / VSS                                 0.47% / 0.45%            0.47% (8.43 mV) /
                                                                                0.46% (8.22 mV)
read data to capture register, setup, ss / tt / ff     4.739 / 5.021 / 5.131 ns 4.736 / 5.020 / 5.130 ns
macro inputs, setup, ss / tt / ff                      4.037 / 7.651 / 9.086 ns 4.028 / 7.646 / 9.082 ns
macro inputs, hold, ss / tt / ff                       0.877 / 0.469 / 0.313 ns 0.879 / 0.469 / 0.313 ns
LVS compared: instances, nets, ports                   163,882, 69,888, 123     163,942, 70,450, 123
routing: signal nets, violations                       69,700, 0                70,262, 0
====================================================== ======================== ========================

clk_reg's arrival is later by 0.066 ns at ss although the ECO changed no cell or wire of its
tree: new wires beside the wire into its root buffer add about 10 fF of coupling
(``runs/lock-record-2.rst``). In shift mode the scan clock may therefore reach ``clk_reg`` at
most about 0.12 ns after ``clk_core`` and at most about 0.21 ns before it. The chains of 1.1
are in ``build/lock/eco/scan_chains.txt``, which the pattern generator must load in place of
1.0.1's, since the 45 new registers sit in chains 1 to 7. The hand-off views of 1.1 come from
``make lock_views`` in ``build/lock/views``.

The lock indicator asks one thing of the chip's software. CR_LOCK is decided by one threshold
with no hysteresis, so it can toggle while the timing and carrier loops acquire, and every fall
sets CR_UNLOCK. CR_UNLOCK may therefore be set before the carrier has ever locked. Whenever the
loops acquire, after a core reset for example, software should wait until acquisition is over,
clear CR_UNLOCK by writing 1 to STATUS bit 5 (0x0020 to address 0x02, which leaves the other
sticky bits as they are), and only then treat a set CR_UNLOCK as a loss of lock. The bit and its
timing are given under STATUS in 1.1's copy of the interface, ``build/lock/src/doc/interface.rst``.

Release 1.2
===========

Release 1.2 is a clock power and insertion ECO on 1.1's routed database (``doc/eco_clock.rst``).
Its function, ports, registers, pins, outline, supply straps and scan chains are 1.1's, and every
released cell keeps its place except the gate of one clock tree. It changes the clock network
below the gates, so the block's clock arrivals are earlier at every corner and the timing views
change. Chip-level clock balancing of 1.2 must use the means of the table below, which are
0.30 ns (ss), 0.16 ns (tt) and 0.11 ns (ff) earlier than 1.1's. The figures come from clock
record 1 (``runs/clock-record-1.rst``): its sign-off on ``build/clock/repair/conch_demod.odb``,
the project checks that ``make signoff`` ran after it, and ``make clock_integration_report`` on
that database with that sign-off's parasitics. The SRAM figures and power are estimates, as for
1.1.

====================================================== ======================== ========================
Figure                                                 1.1 (lock record 2)      1.2 (clock record 1)
====================================================== ======================== ========================
sample bus in, worst setup at ss / hold at ff          4.264 / 0.090 ns         4.380 / 0.352 ns
symbol bus out, worst setup at ss / hold at ff         5.105 / 0.253 ns         4.991 / 0.287 ns
register port in, worst setup at ss / hold at ff       18.975 / 0.108 ns        19.017 / 0.123 ns
register port out, worst setup at ss / hold at ff      19.953 / 0.375 ns        19.953 / 0.375 ns
scan in, worst hold at ff (shift, ``scan_in[7]``)      0.082 ns                 0.133 ns
clk_core flops                                         4,856                    4,856
clk_core arrival, all flops, ss (least, mean, most)    3.017, 3.138, 3.305      2.731, 2.850, 2.963
clk_core arrival, all flops, tt                        1.687, 1.754, 1.842      1.536, 1.599, 1.664
clk_core arrival, all flops, ff                        1.137, 1.181, 1.237      1.037, 1.078, 1.121
sample bus registers' arrivals at ss (least, mean)     3.040, 3.069 ns          2.848, 2.893 ns
symbol bus registers' arrivals at ss (least, mean)     3.019, 3.025 ns          2.818, 2.821 ns
clk_core port register skew at ss (sign-off)           0.119 ns                 0.067 ns
clk_reg mean arrival, ss / tt / ff                     3.232 / 1.789 / 1.191 ns 2.814 / 1.566 / 1.046 ns
insertion, worst sink, ss / tt / ff (with derate)      3.470 / 1.934 / 1.299 ns 3.111 / 1.748 / 1.177 ns
skew, unscheduled clk_core, ss / tt / ff               0.303 / 0.163 / 0.105 ns 0.243 / 0.134 / 0.088 ns
clk_core mean, ss / tt / ff (with derate)              3.295 / 1.842 / 1.240 ns 2.993 / 1.679 / 1.132 ns
clk_reg mean, ss / tt / ff (with derate)               3.393 / 1.878 / 1.251 ns 2.955 / 1.644 / 1.098 ns
scan clock: hold, clk_core to clk_reg at ff            0.123 ns                 0.198 ns
scan clock: hold, clk_reg to clk_core at ff            0.213 ns                 0.212 ns
flops' clock-pin slew at tt, worst                     134.0 ps                 134.0 ps
scan flops; chains 0 to 7                              4,908; 52, 694, 694,     the same
                                                       694, 694, 694, 693, 693
power in the workload, of it in the macros             162.0, 81.9 mW           160.6, 81.9 mW
clock network power (sign-off's ``clock_power_mw``)    11.06 mW                 9.63 mW
static drop, VDD / VSS                                 0.47% (8.43 mV) /        0.46% (8.31 mV) /
                                                       0.46% (8.22 mV)          0.45% (8.09 mV)
read data to capture register, setup, ss / tt / ff     4.736 / 5.020 / 5.130 ns 4.778 / 5.046 / 5.141 ns
macro inputs, setup, ss / tt / ff                      4.028 / 7.646 / 9.082 ns 3.850 / 7.551 / 9.022 ns
macro inputs, hold, ss / tt / ff                       0.879 / 0.469 / 0.313 ns 0.887 / 0.471 / 0.309 ns
LVS compared: instances, nets, ports                   163,942, 70,450, 123     164,293, 70,377, 123
routing: signal nets, violations                       70,262, 0                70,189, 0
====================================================== ======================== ========================

In shift mode the scan clock reaches ``clk_reg`` 0.038 ns before ``clk_core`` on the means at ss,
where 1.1 had it 0.098 ns after, because the ECO took two of ``clk_reg``'s root delay cells out
with the 0.30 ns that ``clk_core`` moved. The wire into ``clkbuf_0_clk_reg`` now has twice the
spacing on met3 and met4. The scan chains are 1.1's (``build/lock/eco/scan_chains.txt``). The
hand-off views of 1.2 come from ``make clock_views`` in ``build/clock/views``.

Release 1.4
===========

Release 1.4 mends the timing loop and the register bridge, and its layout is a new run of the
flow, so every cell position, the scan chains and the timing views are new. Its ports, pins,
outline and supply straps are 1.2's. The interface and the plan are the copies that ``make
mend_src`` writes to ``build/mend/src/doc``. The scan chains for the pattern generator are in
``build/mend/place/scan_chains.txt`` (4,910 flops in eight chains), and the hand-off views come
from ``make mend_views`` in ``build/mend/views``. Its sign-off figures are in the README and in
``runs/mend-record-2.rst``. The port budget table above was not measured on 1.4.

Software should clear CR_UNLOCK once acquisition is over, as for 1.1. At the reset gains, a
carrier in the supported range at 23.5 LSB RMS and Es/N0 12 dB or more was acquired within 2,975
cycles of frame 0 in every run of the reference model with four taps when its frequency lay within
128 LSB of CR_FREQ, and within 2,335 cycles with eight taps within 256 LSB (the plan's Carrier
range and the timing clamp). The time grows as the first strobe nears halfway between two
symbols, so these bound the model's runs rather than every carrier: a clear at frame 0 + 4,500
cycles leaves half as much again. A carrier beyond those errors may not be acquired: its carrier
loop then holds a false lock and CR_LOCK stays 0. From Es/N0 13 dB at four taps and 14 dB at
eight, where CR_LOCK did not fall on a locked carrier, CR_LOCK at 0 after the clear therefore
means that the carrier was not acquired, and a core reset starts acquisition again. With eight
taps LOCK_THR 0x0A8 holds down to 14 dB and 0x0C8 down to 12 dB. ID reads 0xCD02 as in 1.1 and
1.2.

Outline and pins
================

The die is 2208.90 x 1104.45 um, and the core runs from (10.12, 10.88) to (2198.34, 1093.44),
which holds 398 rows. The outline has been held since RTL freeze. The four deskew SRAMs fill the
west end, two on the south edge and two on the north edge, and the two symbol SRAMs fill the
east end in the same way. The positions below are those in closing-9's final database:

======================= ===================== ==================
Instance                Lower left (um)       Orientation
======================= ===================== ==================
``u_deskew.ram0``       (10.12, 10.88)        R180
``u_deskew.ram1``       (550.16, 10.88)       R180
``u_deskew.ram2``       (10.12, 693.85)       MY
``u_deskew.ram3``       (550.16, 693.85)      MY
``u_symbuf.ram0``       (1515.24, 12.41)      MX
``u_symbuf.ram1``       (1515.24, 674.81)     R0
======================= ===================== ==================

Signals are routed on met1 to met4 inside the block. met5 carries only the block's horizontal
power straps, which cross the whole die, and met4 carries signals and the vertical straps, so
the block offers no routing over it.

The signal pins lie in three groups. The positions below are the pin centres in closing-9's
final database, as ``flow/report_integration.tcl`` reads them. They are the same as closing-8's,
which were closing-4's, and no pin has moved since eco-1. They come from the pin constraints in
``flow/floorplan.tcl``, which keep the west and east pins in the band between the macros and the
north pins over the middle section, the only stretch of the north edge that no macro covers.
Later runs keep those constraints, but the placer may still move a pin within its range.

============== ======= ======= ================================= ===========================
Edge           Layer   Pins    Port, bit 0 first                 Position (um)
============== ======= ======= ================================= ===========================
west, x = 0    met3    1       ``clk_core``                      y = 551.14
west           met3    32      ``smp_data[0]`` to ``[31]``       y = 507.62 to 549.78
west           met3    1       ``smp_valid``                     y = 552.50
west           met3    1       ``rst_core_n``                    y = 553.86
west           met3    6       ``smp_tag[0]`` to ``[5]``         y = 589.22 to 596.02
east           met3    1       ``sym_valid``                     y = 547.06
east           met3    16      ``sym_data[0]`` to ``[15]``       y = 548.42 to 568.82
north          met2    8       ``reg_addr[0]`` to ``[7]``        x = 1071.11 to 1077.55
north          met2    16      ``reg_wdata[0]`` to ``[15]``      x = 1078.47 to 1092.27
north          met2    16      ``reg_rdata[0]`` to ``[15]``      x = 1093.19 to 1106.99
north          met2    6       ``reg_req``, ``reg_write``,       x = 1107.91 to 1112.51,
                               ``rst_reg_n``, ``scan_en``,       0.92 apart in this order
                               ``test_mode``, ``reg_ack``
north          met2    8       ``scan_out[0]`` to ``[7]``        x = 1115.27 to 1121.71
north          met2    1       ``clk_reg``                       x = 1272.59
north          met2    8       ``scan_in[0]`` to ``[7]``         x = 1497.99 to 1504.43
============== ======= ======= ================================= ===========================

Bus bits sit 1.36 um apart on the west and east edges and 0.92 um apart on the north edge. The
two clock pins are 0.3 um squares, placed by script ahead of the others.

The constraints model each input as driven by a ``sky130_fd_sc_hd__buf_4``. The load on each
output is 40 fF on the symbol bus and 20 fF elsewhere. The channelizer's and the decoder's drivers
and wires must stay within these values, or the port budgets below no longer hold.

Port budgets
============

The budgets count from the mean clock arrival at the block's registers, not from the clock pin.
For example, new data on the sample bus may arrive as late as 4.8 ns after the clock edge as the
block's registers see it on average, and the old data must hold until that edge. On closing-9
that mean edge comes 3.135 ns after the ``clk_core`` pin at ss.

================= ================ ================== =================================================
Interface         Clock            Budget             Worst slack, closing-9
================= ================ ================== =================================================
sample bus in     clk_core         at most 4.8 ns,    setup 4.267 ns at ss, hold 0.089 ns at ff
                                   at least 0 ns
symbol bus out    clk_core         at most 5.5 ns,    setup 5.101 ns at ss, hold 0.254 ns at ff
                                   at least 0 ns
register port in  clk_reg          at most 18 ns,     setup 18.983 ns at ss, hold 0.108 ns at ff
                                   at least 0 ns
register port out clk_reg          at most 18 ns,     setup 19.962 ns at ss, hold 0.375 ns at ff
                                   at least 0 ns
scan in and out   clk_scan         at most 18 ns,     shift only, hold 0.080 ns at ff
                                   at least 0 ns
resets            none             12 ns from the pin no hold relation
================= ================ ================== =================================================

The slacks come from ``flow/report_integration.tcl`` (``make integration_report``) on closing-9's
final database, with the parasitics that its sign-off extracted, and the committed SDC with its
5% derate and uncertainty. They show how much room the chip has around each budget. Note the
small hold margins at ff, 89 ps on the sample bus (``smp_data[30]`` into its input register) and
108 ps on the register port (``reg_addr[1]`` into its held register). In shift mode at ff, where
the tester drives the ports on the scan clock, the smallest port margin is 80 ps
(``scan_in[7]``), which is also the block's worst hold slack in closing-9's sign-off (0.080 ns).
The channelizer's samples, the master's address and data and the tester's scan data must not change
before the edge that the block's registers see.

Clocks
======

clk_core
--------

clk_core enters on met3 at the middle of the west band, where the block's trunk starts. Inside
the block the trunk runs east along the band to taps at the sink clusters. Every flop sees one
clock gate and one local tree, and the six SRAM clock pins are scheduled as described in
``doc/clock_schedule.rst``. The chip sees none of this. For the chip the ``clk_core`` pin is one
sink with a long internal insertion, which must be balanced against the channelizer's sample
registers and the decoder's symbol registers. Because the port budgets count from the mean
arrival at the registers, the chip must deliver clk_core to the block pin that much earlier than
to the neighbours' registers.

The arrivals below, in ns from the ``clk_core`` pin, come from ``flow/report_integration.tcl``
on closing-9's final database with its sign-off parasitics, without derate. The mean over all
registers is the figure that sign-off records as ``clock_arrival_clk_core``. On closing-9 it records
3.135 ns at ss, the same as the table.

============ ========================== ========================== ==========================
Corner       All 4,811 clk_core flops   39 sample bus registers    17 symbol bus registers
             (least, mean, most)        (least, mean, most)        (least, mean, most)
============ ========================== ========================== ==========================
ss           3.017, 3.135, 3.305        3.040, 3.069, 3.113        3.019, 3.025, 3.063
tt           1.684, 1.752, 1.842        1.696, 1.713, 1.740        1.692, 1.696, 1.721
ff           1.135, 1.179, 1.236        1.142, 1.155, 1.173        1.140, 1.143, 1.159
============ ========================== ========================== ==========================

For example, if the chip's tree reaches the channelizer's sample registers 5.0 ns after its root
at ss, the block pin should be reached at 5.0 - 3.135 = 1.865 ns. The block's mean insertion falls
by a factor of 2.66 from ss to ff (3.135 / 1.179 ns), which the chip's own tree will not match
exactly, so the balance must be checked at every corner. The spread of the port registers around
the mean is already in the block's own timing, and closing-9's sign-off holds it to 0.116 ns at
ss (limit 0.5 ns), against 0.115 ns on closing-8.

The specification limits insertion to 3.5 ns and the skew among unscheduled sinks to 0.6 ns. The
project's clock check (``make checks``) measures both with the SDC's 5% derate, so its arrivals
lie 5% above those in the table. On closing-9 with its sign-off parasitics it gives, in ns:

============================ ============== ============== ==============
Figure                       ss             tt             ff
============================ ============== ============== ==============
insertion, worst sink        3.470          1.934          1.298
tap outputs                  1.599 to 1.714 0.926 to 0.989 0.635 to 0.680
skew, unscheduled clk_core   0.303          0.166          0.106
clk_core mean                3.291          1.840          1.238
clk_reg mean                 3.324          1.841          1.230
============================ ============== ============== ==============

Both limits are met at every corner, and every SRAM clock pin lies within 0.2 ns of its planned
offset (``doc/clock_schedule.rst``) at every corner. These checks ran inside ``make signoff`` at
63c8504. Closing-9 has the tree that closing-4 built, which ``doc/clock_schedule.rst`` describes,
with 32 clusters, eight taps and leaves of at most 20 flops (tree H of
``runs/clock-tree-3.rst``). Neither the slew ECO nor the trim ECO moved or resized any of its
cells.

clk_reg
-------

clk_reg enters on met2 at the middle of the north edge and drives only the 52 flops of the
register port. It is asynchronous to clk_core in functional mode, and the chip needs to balance
it only against the register master. On closing-9 with its sign-off parasitics the mean arrival
is 3.166 ns at ss, 1.753 ns at tt and 1.171 ns at ff, and the 52 arrivals span 25 ps at ss. The
tree starts with delay cells that bring its mean arrival close to clk_core's, because in shift
mode one clock drives both pins. The tree stage aims just below clk_core's mean. On closing-9
clk_reg's mean lies 0.031 ns after it at ss, 0.001 ns after it at tt and 0.008 ns before it at
ff, taking the difference of the two means without derate that sign-off records (3.1656 less
3.1346 ns at ss).

Scan clock
----------

In shift mode the tester's 20 MHz scan clock must drive both clock pins from one source. No chain
crosses between the domains, but functional paths do, and with one clock on both pins they are
timed for hold. On closing-9 with its sign-off parasitics, the hold margins at ff of those paths
are 0.128 ns from clk_core to clk_reg (``u_cfg.cfg_ack`` into the acknowledge synchronizer) and
0.185 ns from clk_reg to clk_core (``u_bridge.cfg_wdata[5]`` into a deskew offset register). So
the scan clock may reach ``clk_reg`` at most about 0.13 ns after ``clk_core`` and at most about
0.18 ns before it. The two pins are about 1.4 mm apart in a straight line, one on the west edge
and one on the north edge, and this balance is a task for the chip's test clock tree.

Resets
======

Each domain has an active-low reset pin, ``rst_core_n`` on the west edge and ``rst_reg_n`` on
the north edge. Both assert asynchronously, with or without a running clock, and release through
a two-flop synchronizer in the domain that they clear. A glitch on either pin resets its domain,
so both must be driven glitch-free. The constraints bound each pin to 12 ns inside the block and
place no hold requirement on it.

At power-up, hold both resets low until the supply and both clocks are stable, then release
them in either order. The order is free because a register transfer that reaches the block while
the core is still in reset is held until the core leaves it. The core leaves reset on the
second clk_core edge after ``rst_core_n`` rises, and the first sample pair is taken on the
third. The register port takes its first request on the third clk_reg edge after ``rst_reg_n``
rises.

Each reset can also be used alone:

* A core reset clears the whole datapath and every configuration register, holds ``sym_valid``
  low and ignores the sample bus. The register port keeps running, and a transfer in flight is
  held and completed after the reset. After the release the deskew buffer waits for frame 0 and
  the symbol bus stays blank until the start-up window ends, so the decoder sees no symbol from
  before the reset.
* A register port reset clears only the port logic in clk_reg. The configuration and the
  datapath run on and the symbol stream is not disturbed. A write cut by it may or may not have
  landed, and the master must repeat or read back.

The SRAMs are never cleared. The start-up rule in the deskew buffer and the symbol buffer's
blank window keep their old contents out of the datapath. ``doc/interface.rst`` gives every
case in which a reset meets a transfer.

Test mode and scan
==================

``test_mode`` must be held low and ``scan_en`` low in the chip's functional mode, and the
functional constraints assume ``scan_in`` low too. While ``test_mode`` is low each ``scan_out``
is held low by an AND gate.

For a test the tester holds ``test_mode`` high for the whole session. That bypasses the three
reset synchronizers, so the reset pins drive every flop's reset directly. Both resets must stay
high during shift and capture, and be changed only between patterns. ``scan_en`` is timed like
the scan data, 0 to 18 ns after the scan clock edge at the mean register arrival. It is high for
shift cycles and low for capture cycles. It also opens every clock gate during shift. In capture
cycles the tester drives and strobes the functional ports on the scan clock with their functional
budgets.

The block has full scan with eight chains and no lockup latches. Chain 0 holds every clk_reg
flop and chains 1 to 7 split the clk_core flops into strips of equal count from west to east.
Each chain starts and ends near the north edge. Every synchronizer's first stage is followed in
its chain by the stage that it feeds.

====== ========== ======= =============================================
Chain  Clock      Flops   Strip
====== ========== ======= =============================================
0      clk_reg    52      register port (``u_bridge`` and its resets)
1      clk_core   688     westmost
2      clk_core   687
3      clk_core   687
4      clk_core   688
5      clk_core   687
6      clk_core   687
7      clk_core   687     eastmost
====== ========== ======= =============================================

The lengths are those of closing-9 (4,863 flops in all), from its placement stage, which is
closing-4's. They are the same as closing-8's. The chain check on closing-9's final database
found no miss among the 4,863 flops. The chains
are stitched by location, so a later run may change their lengths by a few flops and will change
their order. The flow writes the order of every chain, scan input first,
to ``build/place/scan_chains.txt``, and that file is the one to load into the pattern generator. A
full load takes 688 shift cycles, or 34.4 us at 20 MHz. The scan shift simulation passed through
all eight chains of closing-9's final netlist, with every flop's state checked (0 of 4,863
wrong).

The SRAMs are not in any chain and have no built-in self-test. The capture registers at their
outputs are in the chains, but the arrays themselves are not tested by scan. During shift the
macros' chip selects and write enables come from flops that are shifting, so their contents are
undefined after a scan test. A core reset then restores normal operation without clearing them.

Power
=====

The supply pins are the ends of the met5 straps on the west and east edges. There are 39 VDD
straps and 40 VSS straps, 1.6 um wide, each VDD strap 13.6 um above a VSS strap, with a pitch of
27.2 um. VDD runs from y = 38.08 to 1071.68 um and VSS from y = 24.48 to 1085.28 um. Each strap
end has a pin 4 um long and a 1.6 um square at the die edge. The block's own analysis feeds the
grid at exactly these points (``signoff/conch_demod.sources.toml``), so the chip must connect the
straps at both edges. A block fed from one edge only would see a larger drop than the one below.

Closing-9's sign-off gives 161.4 mW at tt in the testbench's workload run, of which 81.9 mW is
booked to the six macros. The static drop with ideal supplies at the pins is 0.47% on VDD
(8.40 mV), worst at the clock tap inverter ``clk_core_tap_west_2_1`` near (920, 487), and 0.45%
on VSS (8.19 mV), worst at a clock tree leaf buffer near (929, 484). Both lie at the east end
of the west band, about 0.2 mm from the die centre. To the digits given these are closing-8's
figures. The macros' power rests on their typical-only Liberty and on the specification's
assumption of 10 mW per macro, so the power and the drop are estimates.

In the chip the drops add. The specification's 2.5% per rail must cover the chip grid up to
these pins and the block together. On closing-9 the block takes 0.47% of it, an estimate, which
leaves about 2.03% per rail for the chip grid. The block's own sign-off checks the block alone
against the full 2.5%, so the share that the chip can count on is this figure from the signed-off
run, plus margin for the SRAM estimate.

SRAM timing
===========

The kit gives the SRAMs only a typical timing view (tt, 1.8 V, 25 C). The flow uses it at every
corner with a 10% derate each way, so every path into or out of a macro is an estimate, and so is
each figure below. The view also limits the address and mask pins to a 40 ps transition, which no
standard cell meets at ss. These pins are held to the SDC's 0.5 ns instead, because the macro's
setup and hold tables do not depend on input slew.

Read data leaves the macro after the falling edge and goes straight into a capture register at
the pins, so the read path has half a cycle. On closing-9 with its sign-off parasitics the worst
slacks, all estimates, are:

===================================== ============ ============ ============
Path                                  ss           tt           ff
===================================== ============ ============ ============
read data to capture register, setup  4.739 ns     5.021 ns     5.131 ns
macro inputs, setup                   4.037 ns     7.651 ns     9.086 ns
macro inputs, hold                    0.877 ns     0.469 ns     0.313 ns
===================================== ============ ============ ============

Nothing of the SRAM timing crosses the block boundary, but a chip-level timing run that reads
the block's Liberty inherits the same estimate.

Physical verification
=====================

The figures are those of closing-9's sign-off on its final database and GDS, at commit 63c8504
(``runs/closing-9.rst``).

=========================== ========== ==========================================================
Check                       Result     Note
=========================== ========== ==========================================================
routing                     pass       0 violations, 0 opens and 0 shorts in 69,700 signal nets,
                                       no signal above met4
DRC                         pass       236 KLayout rules, SRAMs as the kit's black boxes, density
                                       not checked
LVS                         pass       163,882 instances, 69,888 nets and 123 ports compared,
                                       SRAMs as black boxes
antenna                     pass       0 nets break an antenna rule
power grid                  pass       both supplies fed and connected, nothing cut off
=========================== ========== ==========================================================

The kit's SRAM LEF gives no gate area on the macro inputs. The flow adds 0.06 um2 to each input
in a run-time copy of the LEF, so that antenna repair protects the nets into the macros. Metal
density was not checked at block level and is left to the chip's fill and density check.

Open items
==========

Closing-9's sign-off left no check open, and it ran with ``signoff/pending`` empty.

The one check that closing-8 left open, electrical slew at ss, passes on closing-9. Closing-8 had
4 pins over the 0.5 ns limit, in both modes. Two were the output of the a311oi_1
``u_carrier._934_`` and its one load, ``u_carrier._935_/B``, at 0.5095 ns. The other two were
``din0[29]`` of ``u_deskew.ram1.macro`` (0.5022 ns) and of ``u_deskew.ram3.macro`` (0.5027 ns)
on ``net2784``, the net of the buf_8 wire buffer ``wire2793``, with 26 loads and 0.148 pF in all.
On closing-9 no pin is over the limit at any corner. The worst at ss is 0.4662 ns, at
``u_symbuf.ram1.macro/addr0[4]`` in both modes.

The trim ECO stage closed it (``flow/eco_trim.tcl``, ``make trim``). It takes only the nets within
1% of the limit on its own extraction, because every change reroutes the nets of the cells that it
moves. A driver is sized up together with the drivers of those of its inputs that the larger cell
would take over 0.475 ns. Where no size serves, the loads far beyond the rest go to a buf_8
placed on the way to them. On closing-8's database the a311oi_2, with a nor4_2 driving its ``C1``
input, took the net of ``u_carrier._934_`` from 0.509 to 0.381 ns on the stage's own extraction.
The buf_8 ``eco_trim_far3832`` took ``ram1``'s ``din0[29]`` off ``wire2793``'s net, and the
sdfxtp_2 took the net of ``u_synth.minus_imag[9]`` from 0.499 to 0.274 ns. The stage counted 4
electrical misses before its round and 0 after it, with setup at +0.164 ns at ss and hold at
+0.089 ns at ff, and the round was kept.

Setup (+0.164 ns at ss) and hold (+0.080 ns at ff, in shift mode) are met, and so are
capacitance, antennas, clock insertion, skew, the tap arrivals, the SRAM schedule and the region
densities. The flops' clock pins see at most 129.7 ps of slew at tt, with none of the 4,863 over
the 150 ps limit.

The slew misses go back to closing-4, where 102 pins at ss and 3 at tt were over the limit, up to
0.92 ns. They had met it on the route stage's estimates and came out longer once routed in
detail. The ECO stage repairs on the extracted wires, and on closing-7 its first round took the
count from 102 to 43. The slew ECO stage (``flow/eco_slew.tcl``, ``flow/eco_room.tcl``,
``flow/eco_rounds.sh``) gives every net within 5% of the limit a larger driver or a buffer, and
makes room by pushing the neighbouring cells along their rows. On closing-7's ECO database its
first round took the 43 to 4 on its own extraction, and closing-8 kept it. That stage sizes one
driver at a time, so it could not mend ``u_carrier._934_``, whose larger size would have taken
the net into its ``C1`` pin from 0.434 to 0.563 ns. No row within reach of ``wire2793`` had room
for a larger cell or a buffer either. These are the two cases that the trim ECO adds.

These points concern the chip and stay open until the chip team settles them:

* The IR-drop share between the chip grid and the block, as above.
* The scan clock balance between ``clk_core`` and ``clk_reg``, 0.128 ns at ff on closing-9.
* The hold margins at ff on closing-9 of 89 ps on the sample bus, 108 ps on the register port
  and 80 ps on the scan inputs in shift mode, which leave the channelizer, the master and the
  tester little room to change their inputs early.
