=============
Lock record 1
=============

The first run of record of the lock ECO: ``make lock_gds`` and ``make lock_signoff`` with the scripts of
commit 87c06df, on 1.0.1's final database as the
second rebuild from empty made it (``runs/release-1.0.1.rst``, every checksum equal), ROUTE_THREADS
13 and sign-off on 12 cores. The sign-off was stopped after its routing check, once the fault below
was clear.

Stages
======

``lock_eco`` (1,131 s) added 555 cells before routing (420 of the patch, 51 input buffers, the
rest repair), gave 647 nets new guides, and read the new paths at +3.384 ns setup and +0.253 ns
hold on global-route estimates. Its route reached 0 violations with no DRT-1231. ``lock_repair``
(1,085 s) found six slew misses on the routed extraction, sent four released drivers back to their
masters and buffered their nets (5 cells), and routed again to 0 violations and 0 antenna nets.
``lock_gds`` wrote a GDS with MD5 338368b22a157e35b09d412a39b4cca3. ``runs/lock-routed.png`` is
the routed picture that ``lock_route.tcl`` saved.

Sign-off
========

.. code-block:: none

   PASS  lock, design, size, bench (16 of 16), grid, placement, antenna, macros, coverage,
         corners, mutants, exceptions, clocks (13 of 13), constrained, sdc
   FAIL  slack        45 of 46: nothing fails under the pending row conch_demod-lock:slack
   FAIL  routing      6 of 7: nothing fails under the pending row conch_demod-lock:routing
   FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst u_cfg.cfg_rdata[5]$_DFFE_PN0P_/D
                      0.5138 ns (at most 0.5), u_cfg.eco_lock_75/Y
   FAIL  parasitics   49 of 70067 loaded nets have no or partial parasitics:
                      u_carrier.u_lock.eco_input_error\[5\], ...
   ERROR rtl, structure, crossings, equiv, power, ir, frozen, gatesim (final):
         final.v:94817: ERROR: Cannot add cell `\u_carrier.u_lock.eco_input_cr_open' because a
         signal with the same name was already created

Cause and fix
=============

The ECO script gave each input buffer and its output net the same name, which a netlist cannot
hold, so every check that reads the final netlist stopped, and the extraction could not tie the
buffers' nets to their SPEF names. The buffers are now named ``eco_input_buffer_*``; the rerun of
``lock_eco`` and everything after it started at once.

Setup, hold, routing, antennas and the clock checks passed on this database, so the pending rows
for slack and routing are taken out. The slew miss is the patch's read-data mux
``u_cfg.eco_lock_75`` into ``cfg_rdata[5]``, 2.8% over the limit on sign-off's extraction. (This record first said that
``lock_repair`` had seen it under its margin; on the stage's own extraction it read 0.517 ns, over
the limit, and ``repair_design`` left it: ``runs/lock-rerun-2.rst``.) It stays in
``signoff/pending`` until a repair round on sign-off's parasitics takes it.

Not checked
===========

DRC, LVS and the checks after routing in sign-off's order, the project checks, the views, and
the goals and frozen figures, which need the netlist.
