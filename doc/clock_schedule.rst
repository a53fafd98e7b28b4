Clock schedule
==============

The core clock reaches every flop through one clock gate and a local tree, and its six SRAMs
one level higher, straight from their taps. That makes the SRAM clock pins the only scheduled
sinks in the block. They are clocked ahead of the flops so that the read path, which has half a
cycle because the macros give read data after the falling edge, gets margin against the
typical-only macro model. The address, write-data and mask paths into the macros have a full
cycle and pay for it. Hold at the macro inputs only improves.

Every other sink is unscheduled and is balanced to the same arrival. No loop register is
scheduled.

Tree
----

The trunk starts at a buffer beside the ``clk_core`` pin on the west edge, runs along the band to
the die centre and splits into a west and an east half. Each half ends in a node buffer at the
centre of its eight taps. Trunk wires are on met3 and met4 at twice the width and spacing.

The clock sinks are split into 16 clusters of equal weight, where a clock gate weighs as much as
the flops behind it. A tap buffer sits at the centre of each cluster. It drives the cluster's
clock gates, one always-open gate (``clk_core_free_N``) for the cluster's ungated flops, and the
SRAM clock pins in the cluster. Each gate output gets its own tree from the tree builder. Small
trees are faster than large ones, so buffers ahead of the early trees bring every tree's middle
arrival at ss to within about 0.15 ns of the latest. Each SRAM clock pin hangs on its tap through
four ``clkbuf_4`` beside the pin.

We first built eight taps, as planned, and moved to 16 because the skew among unscheduled sinks
was 0.70 ns at ss with eight (runs/clock-tree.rst). ``clk_reg`` has a plain tree.

Schedule
--------

The table gives the planned arrival, in ns from the clock pin, of each SRAM clock pin at each
corner. The values come from the first tree of this structure, with placement estimates of the
wires, and each measured arrival must stay within 0.2 ns of them (``flow/check_clocks.tcl``).
At the same point the mean flop arrival was 3.08 ns at ss, 1.73 ns at tt and
1.18 ns at ff, so the SRAMs are clocked 0.5 to 0.8 ns early at ss.

Sink                       ss     tt     ff
u_deskew.ram0.macro/clk0   2.37   1.34   0.91
u_deskew.ram0.macro/clk1   2.50   1.43   0.98
u_deskew.ram1.macro/clk0   2.27   1.28   0.87
u_deskew.ram1.macro/clk1   2.37   1.34   0.91
u_deskew.ram2.macro/clk0   2.35   1.32   0.90
u_deskew.ram2.macro/clk1   2.44   1.39   0.95
u_deskew.ram3.macro/clk0   2.32   1.31   0.90
u_deskew.ram3.macro/clk1   2.35   1.33   0.91
u_symbuf.ram0.macro/clk0   2.47   1.40   0.96
u_symbuf.ram0.macro/clk1   2.60   1.48   1.02
u_symbuf.ram1.macro/clk0   2.47   1.41   0.96
u_symbuf.ram1.macro/clk1   2.60   1.48   1.02

The reason is the same for every row: read-path margin against the typical-only macro model,
paid for by the full-cycle address and data paths.

Budgets
-------

At ss the plan allows 1.5 ns from the pin to the taps, 1.5 ns below them including the gate,
at most 3.5 ns of insertion, and at most 0.6 ns of skew among unscheduled sinks (0.3 ns planned).
