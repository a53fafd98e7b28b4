=================================
Clock tree: trunk, taps and skew
=================================

These runs built the core clock tree on the placed database of place-4 (scan stitched, ports
buffered, 80,770 cells) and judged it with ``flow/check_clocks.tcl`` at ss, with placement
estimates of the wires. Each took two to three minutes, so the tree was tuned here before any
routing. Figures are insertion from the ``clk_core`` pin to the latest flop and the spread of
arrivals over the 4,811 unscheduled core flops.

First tree
==========

The first script followed the plan literally: repeaters every 400 um along the trunk, a feed
buffer for each tap at its half's node, a tree from the builder on each tap net, then the gates
and their local trees. Insertion was 4.49 ns at ss, over the 3.5 ns limit.

::

  1    0.039    0.093    0.247   12.736 ^ clk_core_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
  1    0.039    0.093    0.247   12.982 ^ clk_core_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
  ...
  2    0.096    0.170    0.329   14.390 ^ clkbuf_0_clk_core_tap_6/X (sky130_fd_sc_hd__clkbuf_16)
  2    0.065    0.127    0.300   14.690 ^ clkbuf_1_0__f_clk_core_tap_6/X (sky130_fd_sc_hd__clkbuf_16)

Every ``clkbuf_16`` costs about 0.25 ns at ss even lightly loaded, while a millimetre of
double-width met3 adds only tens of picoseconds. The trunk now has one buffer at the pin and
one node buffer for each half, and the taps drive their few gates and SRAM pins without a tree
of their own. That took insertion to 3.34 ns, but the SRAMs then arrived 1.3 ns ahead of the
flops, against about 0.5 ns planned. Four ``clkbuf_4`` between each tap and SRAM clock pin
bring that to 0.5 to 0.8 ns.

Skew
====

With eight taps the skew among unscheduled sinks was 0.83 ns. The gate outputs arrived within
0.2 ns of each other, so the spread came from below them: a tree of 600 flops is about 0.4 ns
slower than one of 100, and a cluster shaped like an L gave a tree whose far leaves came 0.45 ns
late.

.. list-table::
   :header-rows: 1

   * - Run
     - Taps
     - Cluster size, diameter (um)
     - Tree balance
     - Insertion ss (ns)
     - Skew ss (ns)
     - Hold buffers
   * - base
     - 8
     - 20, 60
     - no
     - 3.34
     - 0.83
     - 177
   * - A
     - 8
     - 20, 60, ``-balance_levels``
     - no
     - 3.34
     - 0.83
     - 177
   * - B
     - 16
     - 20, 60
     - no
     - 3.36
     - 0.81
     - 28
   * - C
     - 8
     - 10, 40
     - no
     - 3.47
     - 0.97
     - 221
   * - D
     - 8
     - 30, 100
     - no
     - 3.17
     - 0.67
     - 133
   * - E
     - 16
     - 10, 40
     - no
     - 3.34
     - 0.79
     - 28
   * - F
     - 16
     - 30, 100
     - no
     - 3.25
     - 0.70
     - --
   * - G
     - 8
     - 30, 100
     - yes
     - 3.31
     - 0.61
     - 78
   * - H
     - 16
     - 30, 100
     - yes, centre repeater kept
     - 3.49
     - 0.44
     - 44
   * - I
     - 16
     - 30, 100
     - yes
     - 3.20
     - 0.44
     - 42

``-balance_levels`` changed nothing. Larger clusters gave the builder fewer, better-filled leaves.
Sixteen taps made the clusters compact, so that all but two trees spread by 0.14 ns or less.
The balance step then puts ``clkbuf_4`` between a gate and the root of any tree whose middle
arrival is 0.15 ns or more ahead of the latest tree's, one a round for up to four rounds (27
buffers in G). Run H kept the trunk's centre repeater and came to 3.49 ns of insertion, so run I
drops it. Run I is the committed tree.

Run I at the three corners
==========================

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Taps (ns)
     - Skew (ns)
     - Mean flop arrival (ns)
     - SRAM pins ahead of it (ns)
   * - ss
     - 3.20
     - 1.37 to 1.57
     - 0.44
     - 3.08
     - 0.48 to 0.81
   * - tt
     - 1.81
     - --
     - 0.25
     - 1.73
     - 0.25 to 0.46
   * - ff
     - 1.24
     - --
     - 0.18
     - 1.18
     - 0.17 to 0.31

Setup slack after the tree and repair was +1.99 ns at ss and hold +0.08 ns at ff, with 42 hold
buffers. The taps are reached 67 ps later than the plan's 1.5 ns at ss, which is left open. The
trunk has no more buffers to take out, and the limit that counts, 3.5 ns of insertion, holds.
