=======================
Conch-DEMOD interface
=======================

Ports
=====

============== ===== ====== ========== ===================================================
Port           Dir   Bits   Edge       Function
============== ===== ====== ========== ===================================================
clk_core       in    1      west       core clock, 82.5 MHz
rst_core_n     in    1      west       core reset, active low, asynchronous assertion
smp_valid      in    1      west       sample pair valid
smp_data       in    32     west       ``{lane 1 Q, lane 1 I, lane 0 Q, lane 0 I}``
smp_tag        in    6      west       ``{lane 1 tag, lane 0 tag}``
sym_valid      out   1      east       soft symbol valid
sym_data       out   16     east       ``{Q, I}``, ``16'h0080`` while sym_valid is low
clk_reg        in    1      north      register port clock, 25 MHz
rst_reg_n      in    1      north      register port reset, active low
reg_req        in    1      north      request, four-phase
reg_write      in    1      north      1 for a write
reg_addr       in    8      north      register address
reg_wdata      in    16     north      write data
reg_ack        out   1      north      acknowledge
reg_rdata      out   16     north      read data, valid while reg_ack is high
scan_en        in    1      north      scan shift enable
test_mode      in    1      north      test mode (reset synchronizers bypassed)
scan_in        in    8      north      scan chain inputs
scan_out       out   8      north      scan chain outputs
============== ===== ====== ========== ===================================================

Every input goes straight into a register and every output comes straight
from one.

Registers
=========

Addresses not listed read as 0 and ignore writes.

======= ============== ====== ======== ===================================================
Addr    Name           Access Reset    Function
======= ============== ====== ======== ===================================================
0x00    ID             RO     0xCD01   identification word
0x01    CTRL           RW     0x0000   bit 0 TR_OPEN, bit 1 CR_OPEN: open the loop
0x02    STATUS         W1C    0x0000   sticky bits 4:0, live bits 10:8 (read only)
0x08+s  OFFSET[s]      RW     0x0000   offset of subchannel s in frames, bits 7:0
0x10    LATENCY        RW     0x0100   total latency L in cycles, bits 11:0
0x11    TR_PERIOD      RW     0x0833   nominal period excess, units of 2^-20 sample
0x12    TR_GAIN        RW     0x00A2   bits 3:0 kp, bits 7:4 ki (right shifts)
0x13    CR_FREQ        RW     0x0000   carrier frequency, signed, 2^-16 turn per symbol
0x14    CR_GAIN        RW     0x00A4   bits 3:0 kp, bits 7:4 ki (right shifts)
0x18    TR_WORD        RO     --       period excess X, bits 19:4 (TR_PERIOD >> 4 idle)
0x19    CR_INTEG       RO     0x0000   carrier integrator Ic, bits 23:8
0x1A    PAD            RO     --       pad in force, bits 10:0
======= ============== ====== ======== ===================================================

An offset written above 250 is stored as 250 and sets ``OFFSET_CLAMP``.
Unused bits of a register read as 0.

STATUS
------

===== ============= ======================================================
Bit   Name          Set by
===== ============= ======================================================
0     BAD_TAG       a valid pair dropped for its tags after alignment
1     GAP           a cycle with smp_valid low after alignment
2     OFFSET_CLAMP  an offset written above 250
3     PAD_CLAMP     a computed pad outside 4 ... 2040
4     TR_CLAMP      the timing period word clamped at one symbol per cycle
8     ALIGNED       live: the deskew buffer has found frame 0
9     READY         live: the deskew output is valid
10    BLANKING      live: the symbol buffer holds sym_valid low
===== ============= ======================================================

Writing 1 to a sticky bit clears it.

Register port
=============

The register port is a four-phase handshake on clk_reg. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds all four until it sees ``reg_ack`` high. It then drops ``reg_req``,
and ``reg_ack`` falls in reply. The next transfer may start once the master
has seen ``reg_ack`` low. ``reg_rdata`` is loaded one clk_reg edge before
``reg_ack`` rises and does not change until the next transfer is answered.
A read returns the register. A write returns the contents of the register
just before the write (for STATUS, the bits before they are cleared).

Inside the block, the bridge in clk_reg holds the address, direction and
data of one transfer in registers that have no reset and change only when a
new transfer is accepted. It raises an internal request level, which
reaches clk_core through a two-flop synchronizer. The configuration
registers make the access on the clk_core edge after they see it, hold the
read data and raise an acknowledge level, which returns to clk_reg through
a second synchronizer. The bridge drops the internal request as soon as it
sees the acknowledge, so every accepted transfer makes exactly one access
in clk_core, whatever the master does with ``reg_req`` afterwards.

The table counts clk_reg edges from R0, the first edge at which ``reg_req``
is seen high. Where two edges are given, the later one applies when the
access lands late in the clk_reg cycle or a synchronizer resolves late.

========================== ========================================================
Edge                       Event
========================== ========================================================
R0                         ``reg_req`` is captured
R1                         the transfer is accepted and held
R2                         the internal request rises
R2 + 24 ns to R2 + 49 ns   the access is made on a clk_core edge
R4 or R5                   the acknowledge is seen in clk_reg
R5 or R6                   ``reg_rdata`` is loaded and the internal request falls
R6 or R7                   ``reg_ack`` rises
========================== ========================================================

When ``reg_req`` is first seen low at edge Rn, ``reg_ack`` falls at Rn+1.
The internal handshake returns to idle two or three clk_reg cycles after
the internal request falls. A new request is accepted on the edge after it
is first seen, but never before the handshake is idle. A master that
reacts on the next edge each time completes a transfer every 11 or 12
clk_reg cycles, about 460 ns.

When a write takes effect
-------------------------

A write takes effect on the clk_core edge of its access, at least three
clk_reg cycles before ``reg_ack`` rises. The configuration outputs to the
units change on that edge, so the units see the new value from the next
clk_core cycle. A master that has seen ``reg_ack`` can rely on the write
having reached the core.

==================== ============================================================
Register             Use of a new value
==================== ============================================================
OFFSET[s]            the deskew buffer copies the offsets at phase 0 of every
                     frame, so the first frame read with the new value is the
                     first one whose phase 0 follows the write
LATENCY, OFFSET[s]   the symbol buffer starts its blanking window in the cycle
                     after the write, even when the value is unchanged
CTRL, TR_*, CR_*     at the next frame or symbol boundary, without blanking
STATUS               the bits written with 1 clear on the access edge
==================== ============================================================

Resets
======

Each domain has its own reset pin. Both are asserted asynchronously and
released through a two-flop synchronizer, so the logic behind a pin leaves
reset on the second edge of its own clock after the pin rises.
``rst_core_n`` also has a second synchronizer clocked by clk_reg. That copy
clears the bridge's internal request and its acknowledge synchronizer, and
it keeps ``reg_ack`` from rising while the core is in reset. When
``test_mode`` is high all three synchronizers are bypassed and the pins
drive the resets directly.

Core reset
----------

``rst_core_n`` clears the whole datapath, every configuration register to
its reset value and the sticky status bits. While it is asserted
``sym_valid`` is low and the sample bus is ignored. After the release the
block starts up as after power-on (the deskew buffer waits for frame 0 and
the symbol buffer blanks its output). The port logic in clk_reg keeps its
state, so a core reset alone never cuts a transfer.

=================================== ==================================================
Transfer when ``rst_core_n`` falls  Outcome
=================================== ==================================================
none, or not yet accepted           accepted as usual, and made after the reset
accepted, ``reg_ack`` still low     held, and made after the reset. A write lands in
                                    the cleared register and a read returns the value
                                    after the reset, even if the core had made the
                                    access just before the reset
``reg_ack`` high                    ``reg_ack`` stays high until ``reg_req`` falls.
                                    The access is not repeated, so an acknowledged
                                    write is cleared by the reset like every other
                                    register
=================================== ==================================================

``reg_ack`` never rises while ``rst_core_n`` is low. The core leaves reset
on its second clk_core edge after the pin rises and the bridge's copy on
the second clk_reg edge, so the core is always running before the bridge
sends it a request.

Register port reset
-------------------

``rst_reg_n`` clears only the port logic in clk_reg. ``reg_ack`` goes low
and ``reg_rdata`` reads 0. The configuration, the status bits and the
datapath are not affected. While the reset is asserted ``reg_req`` is
ignored.

=================================== ==================================================
Transfer when ``rst_reg_n`` falls   Outcome
=================================== ==================================================
none                                no effect
accepted, not yet sent to clk_core  dropped, and the register is not accessed
sent to clk_core, ``reg_ack`` low   the access is completed in clk_core and its answer
                                    is discarded
``reg_ack`` high                    ``reg_ack`` falls, and the access has been made
=================================== ==================================================

The master cannot tell whether a cut transfer had been sent to clk_core.
A write cut by a reg reset is the only uncertain outcome. It lands whole at
its own address or not at all, because the held address and data have no
reset and change only when a new transfer is accepted. Nothing else
changes, and the master must read the register back or repeat the write.
A cut read has no effect, since no read has a side effect.

First access after a reset
--------------------------

After ``rst_reg_n`` rises, a request that the master raises in the first
clk_reg cycle is captured on the third clk_reg edge after the pin and is
then handled as R0 in the table above. If a cut transfer is still
completing in clk_core, acceptance waits until the internal handshake is
idle, at most eight clk_reg cycles after the reset began. The access sees
the configuration as it was before the reset, plus the cut write if it
landed. A master that holds ``reg_req`` high through a reg reset starts a
new transfer with it after the release, so its access is made again.

After ``rst_core_n`` rises, a request raised in the first clk_reg cycle, or
one left waiting during the reset, runs with the normal timing. The
bridge's copy of the reset is released on the second clk_reg edge and the
internal request rises on the third. The access sees every register at its
reset value (ID reads ``0xCD01`` and LATENCY ``0x0100``) and the sticky
bits at 0, and a write in it lands. The live bits show the units starting
up, so BLANKING reads 1 until the start-up window of the symbol buffer
ends.

Requests that meet
==================

The port carries one transfer at a time, so two register accesses never
meet. The cases below are those in which an access meets a reset or the
datapath on one address or resource.

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
register write while ``rst_core_n`` falls   if ``reg_ack`` has not risen, the write is made
                                            after the reset and holds. If it has risen, the
                                            reset clears the register
register read while ``rst_core_n`` falls    if ``reg_ack`` has not risen, the read returns the
                                            reset value, otherwise the value before the reset
write while ``rst_reg_n`` falls             only that write is uncertain, and it lands whole at
                                            its own address or not at all
OFFSET[s] write while subchannel s is read  the working offsets change only at frame phase 0, so
                                            every frame is read entirely with the old set or
                                            entirely with the new one
STATUS read while a sticky bit is set       the read returns STATUS as it was before the access
                                            edge. A bit set in the same cycle reads as 1 at the
                                            next read, and nothing is lost
W1C write in the cycle of a set             the set wins and the bit stays 1
write to a register that a unit uses        the unit sees the old value up to the access edge
                                            and the new one from the next cycle
bad tags against a scheduled deskew read    they cannot meet. A pair is written only in the slot
                                            of its own frame phase, which the read schedule
                                            keeps free, and a dropped pair writes nothing
=========================================== ====================================================
