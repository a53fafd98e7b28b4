============
Lock trial 1
============

The first runs of the lock ECO (``eco/lock/lock_eco.tcl`` and ``lock_route.tcl``) worked on a copy
of closing-9's final database, which 1.0.1 rebuilds bit for bit, with closing-9's sign-off
parasitics, at 2 threads for the ECO script and 4 for the route, beside 1.0.1's run from empty.
They were trials of the script, not the ECO's run of record.

What ran
========

- A stand-in of the lock logic (485 cells) found three faults in the script, each fixed before the
  next start: ``error_valid`` has no register of its own, since synthesis merged it into its equal
  ``out_valid``; a variable name was used twice; and ``repair_design`` stops with ``RSZ-3006``
  when a load pin is held (``u_cfg.cfg_rdata[11]/D``), so released cells on changed nets are no
  longer held, and those it sizes go back to their routed masters and are held in the next pass.
- With the patch of the patched RTL (459 cells, 32 registers): the three clock groups had 150
  registers under ``clk_core_free_29``, 102 under ``clk_core_free_26`` and 126 under
  ``u_cfg.u_gate.u_cell``. The legalizer moved the new cells 77.3 um at most from their averaged
  places. Scan took runs of 4 or 5 into every core chain (chains 1 to 3 after registers in the west
  half). Repair added 121 buffers (179 slew misses on placement estimates); 12 released drivers
  that it sized went back. 580 cells added, 653 nets given new guides.
- Sign-off's ``equiv`` on that database's netlist, before routing: pass (6 of 6 items, 40 s),
  compared with ``scan_en`` at 0. ``frozen``: pins, pin order, outline, placement and clock tree
  kept (the 32 new registers excepted); ``cells_added`` 580, ``cells_removed`` 0, ``cells_moved``
  0, ``nets_rerouted`` 135.
- The route's first session met no DRT-1231. Its violations fell from 6,067 after the first pass
  to 6 by the 28th iteration and stayed at 6 to the 42nd, where it was stopped to leave the cores
  to 1.0.1's run. Total wire length read 2,098 mm after the first pass, against 1,948 mm on
  1.0.1, since every released net that gains a pin (clock leaves, resets, scan enables, the error
  bits) is routed again whole.

What it showed
==============

The review of 1.1 (``doc/design_review.rst``, L1) timed this database on placement estimates: the
lock average's update path from ``u_carrier.error[3]`` misses setup by 1.920 ns at ss, through 29
stages, 10 of them repair buffers. The patch is mapped for area, and its cells were legalized up
to 77 um from their places, some far from the error registers. The next trial registers |Ec|
first, times the database before routing and repairs the new cells' paths, and then routes.

Not run: extraction, timing, antennas, fill, GDS, sign-off and the project checks of a routed
lock database.
