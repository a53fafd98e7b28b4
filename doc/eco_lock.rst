=================================
Release 1.1: carrier lock ECO
=================================

Release 1.1 adds a carrier lock indicator to the carrier recovery and two status bits and one
register to the register file. The function is specified in the plan's Carrier recovery section
and in ``doc/interface.rst`` as patched for 1.1 (``eco/lock/01-spec.patch``). It is made as an ECO
on release 1.0.1's routed database, so the frozen RTL, constraints and flow scripts stay as they
are and ``make`` still rebuilds 1.0.1. This document covers how the change reaches the layout.

Sources
=======

Every change to the specification, the model, the testbench and the RTL is a patch in
``eco/lock``. ``make lock_src`` copies the frozen ``rtl/``, ``tb/``, ``model/``, ``tests/``,
``doc/`` and ``design.json`` to ``build/lock/src``, applies the patches in the order of their
numbers, regenerates the test cases with the patched generator, and writes
``build/lock/design.json`` with every path pointing into the copy. The 1.1 sign-off
configuration, ``signoff/conch_demod_lock.toml``, reads that design.

============================ =======================================================
Patch                        Contents
============================ =======================================================
``01-spec.patch``            plan and interface: the lock average, CR_LOCK,
                             CR_UNLOCK, LOCK_THR and ID 0xCD02
``02-model.patch``           reference model, case generator, self-test and the
                             lock threshold figures (``model/lock_threshold.py``)
``03-bench.patch``           testbench cases for the lock indicator
``04-rtl.patch``             ``carrier_lock`` in ``carrier_recovery``, LOCK_THR and
                             CR_UNLOCK in ``cfg_regs``, the top's wiring
============================ =======================================================

Netlist patch
=============

No tool computes a functional patch, so we write the difference ourselves and let equivalence
judge it. ``eco/lock/lock_patch.sv`` holds the new logic between registers that 1.0.1 already
has:

* ``carrier_lock`` exactly as the patched RTL has it, reading ``error``, ``error_valid`` and
  ``cr_open``. Its abs(Ec) register and update flag (review finding L1) split the magnitude from the
  18-bit sum, which a single cycle did not hold on the first trial.
* LOCK_THR's twelve registers on the register file's gated clock, written at address 0x15.
* The CR_UNLOCK register on the core clock, set by a fall of CR_LOCK and cleared by a write of 1
  to STATUS bit 5.
* The read data at the D pins of the twelve low ``cfg_rdata`` capture registers. 1.0 reads 0 at
  address 0x15, 0 at STATUS bits 5 and 11, and 0xCD01 at ID, so each new D input is the old one
  with the new value put in at those addresses in an access cycle.

``make lock_synth`` synthesizes the patched RTL with the released settings
(``flow/synth.tcl``). That netlist is the reference that sign-off's ``equiv`` holds the ECO's
final netlist to, and ``rtl`` holds it to the patched RTL. ``make lock_patch`` synthesizes
``lock_patch.sv`` with the same library, cell restrictions and area script, takes LOCK_THR's
reset value from the reference's register types, and lists the patch's cells for the ECO script
(``eco/lock/patch_cells.py``). The patch takes Yosys's default adders in place of Kogge-Stone,
because the registered abs(Ec) leaves the sum most of a cycle and the 66 cells saved ease the
routing around the patch. The new registers take the reference's names, and the synthesis
merged ``error_valid`` into ``out_valid``, its equal, so the patch reads ``out_valid``.

============================= ============ =========================================
Patch port                    Width        Net in 1.0.1's database
============================= ============ =========================================
``error``, ``error_valid``    14, 1        Q of ``u_carrier.error``, ``u_carrier.out_valid``
``cr_open``                   1            Q of ``u_cfg.cr_open``
``request``, ``cfg_ack``      1, 1         Q of ``u_cfg.u_req_sync.q``, ``u_cfg.cfg_ack``
``cfg_write``, ``cfg_addr``   1, 8         Q of the bridge's held transfer registers
``cfg_wdata``                 12           Q of ``u_bridge.cfg_wdata[11:0]``
``rdata_old``                 12           the old net on the D pin of ``u_cfg.cfg_rdata[11:0]``
``rdata_new``                 12           a new net to that D pin
============================= ============ =========================================

Placement, clock and scan
=========================

``eco/lock/lock_eco.tcl`` works on 1.0.1's routed database with its extracted parasitics. It
takes out the fill and adds the patch's cells. Each released net that the patch reads feeds it
through a ``buf_4`` of its own, placed beside the net's driver, so the driver sees one small load
more and keeps its size. Every other new cell first goes to the mean place of the cells it shares
a net with, repeated until the places settle, which puts the lock logic beside the error
registers and the register-file logic beside ``cfg_rdata``.

Those places lie in rows that are already about 60% full, whose routing has no tracks to spare.
On lock trial 2 the patch left there gave the incremental global route 820 gcells of overflow,
and nets of 100 um detoured by up to a millimetre (``runs/lock-trial-2.rst``). So each
combinational cell of the patch then goes to the 20 um bin nearest its averaged place that stays
under a third full, counting the row area and the cells already placed. In practice the lock
logic settles in the empty rows along the top of the middle section. The registers stay at their
averaged places, beside the clock leaves that will drive them. The legalizer then moves only new
cells into free sites, every released cell being locked.

A new register takes its clock and scan enable from the nearest register of the group it joins.
The lock average and CR_UNLOCK join the registers behind any free gate (a clock gate whose
enable is tied high), since every such gate clocks alike; LOCK_THR joins those behind
``u_cfg.u_gate``, whose gate opens only for register writes. So each new register hangs on an
existing leaf, and the gates and the trunk are not touched. A leaf takes at most three new sinks,
so that its load and clock-pin slew stay near the released figures, and the next register out
lends its leaf to the rest. The reset comes from the nearest register of the group that has one,
never from a reset synchronizer's own stages.

The patch has 420 cells and 51 input buffers, and its 45 new registers are all in clk_core. The
scan check holds chains 1 to 7 within one register of each other, so every chain takes its share (six or seven) of them, the nearest first. Each
chain takes its share as one run after its own register nearest to them, which is never a
synchronizer's first stage nor the chain's last register. Chains 1 to 3 lie in the west half, so
their runs start and end with a long scan hop, which repair buffers. The new chain list goes to
``build/lock/eco/scan_chains.txt`` for the shift simulation.

Repair and routing
==================

Repair runs on placement estimates for the new nets and on the released extraction for the
rest, with every untouched net held, and with every released cell that is not on a changed net
held, so only new and changed nets take buffers. Each pass repairs slew and capacitance, then
setup, then hold. Setup repair may not swap pins, clone gates or remove buffers, since each of
those would rewire a released cell on a changed net, and delay cells are kept out of slew and
setup repair, which otherwise takes them as its smallest buffers. A released cell that repair
sizes goes back to its routed master and is held, and repair runs again, since a larger cell
could not stay where it is routed. A later pass that meets such a held load on a changed net
(RSZ-3006) ends the passes. The script stops before routing if the cells added leave less than 40
cells for antenna diodes under the goal. The changed nets lose their wires and get new guides from
an incremental global route. The worst setup and hold slack through the new cells, with their
worst paths, go to ``placed_timing.txt`` on placement estimates and to ``pre_route_timing.txt`` on
global-route estimates. Both estimates stand for every net, so the released paths read
optimistic there and only the new paths are judged.

``eco/lock/lock_route.tcl`` routes them in a session of its own. When the detailed router stops
on a pin without an access point (DRT-1231), the session ends, and the next one starts again from
the database with the new guides and first takes the wires off every net of that pin's cell. A
second detailed route in the same session rerouted most of the block in 1.0's ECO stages. The
cause found in 1.0.1's routed database is given in ``runs/release-1.0.1.rst``. Violations that
the router leaves after its iterations take the wires off every net that their markers name, and
those nets are routed again, at most twice. Antennas get rounds of their own, then fill, and the
placement check holds legality.

Placement estimates read the patch's slews short of what the route gives. On lock trial 2 the
routed database's own extraction found 32 patch nets over the slew limit. So ``make lock_repair``
extracts the routed lock database (``flow/extract.tcl``) and runs ``eco/lock/lock_repair.tcl``
on it: one pass of slew, setup and hold repair with only the ECO's signal nets open, a released
driver that repair sizes sent back and held, and a second slew pass that buffers its net instead.
``repair_design`` leaves a net over the margin where the slow edge comes from its driver's input
slew rather than from its load: on lock rerun 2 the read-data mux ``u_cfg.eco_lock_75``, an
``o21ai_4`` with 0.41 ns on one input, drove 0.042 pF into ``cfg_rdata[5]`` at 0.517 ns on the
stage's own extraction and 0.514 ns on sign-off's. A third pass therefore gives each patch net
still over the margin a ``buf_8`` beside its driver that takes every load, as 1.0's slew stage
does beside a driver at its largest size; released nets stay held. The changed nets are routed
again by ``lock_route.tcl`` as before, and ``build/lock/repair/conch_demod.odb`` is the ECO's
final database.

Frozen and goals
================

The ``[frozen]`` table of ``signoff/conch_demod_lock.toml`` starts from 1.0.1's routed database
and keeps the pins, their order, the outline, the placement (no released cell moved or removed)
and the clock tree, except the 45 new registers, which hang on existing leaves. Fill is not
judged. The goals bound what the ECO may change:

- ``cells_added`` at most 700: the patch's 420 cells, about 50 input buffers, and room for the
  repair's buffers and the route's antenna diodes. Lock trial 2 added 554 before routing;
  record 1 and rerun 2 ended with 560. ``lock_eco.tcl`` stops before routing if fewer than 40 cells
  would be left under the goal.
- ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0: no released cell is taken out,
  sized or moved. The repair sends any released cell that it sizes back to its routed master.
- ``nets_rerouted`` at most 1000: every added cell drives a net of its own (at most 700), and at
  most 300 released nets get new wires: the tapped nets, the clock leaves, the scan hops, the
  reset nets, the read-data nets, and the nets that a DRT-1231 restart or a violation marker
  takes in. Until rerun 2 this goal was 300, which counted released nets alone; sign-off counts
  every net with new wires, new nets too, and measured 809 on rerun 2 (``runs/lock-rerun-2.rst``),
  so the goal was derived again before record 2.

Lock record 2, the run of record with these goals, measured 562 cells added, none removed,
resized or moved, and 813 nets routed again (``runs/lock-record-2.rst``).
