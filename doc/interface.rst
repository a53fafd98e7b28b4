=======================
Conch-DEMOD interface
=======================

Conch-DEMOD takes one carrier from the channelizer as eight subchannels on the west sample bus
and hands one soft symbol per cycle to the decoder on the east symbol bus, at a total latency
set in a register. Both buses run on clk_core and neither has a ready signal. A master on the
north register port, clocked by clk_reg, sets the offsets, the loop gains, the NCO words and the
latency, and reads the status. This document gives what is seen at the ports and registers. The
function behind them is in ``doc/plan.rst``.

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
scan_en        in    1      north      scan shift enable, 0 in functional mode
test_mode      in    1      north      test mode, 0 in functional mode
scan_in        in    8      north      scan chain inputs, 0 in functional mode
scan_out       out   8      north      scan chain outputs, 0 while test_mode is low
============== ===== ====== ========== ===================================================

Every input of the sample bus and the register port goes straight into a register, and every
output of the symbol bus and the register port comes straight from one. Each ``scan_out`` is
the last flop of its chain through an AND gate with ``test_mode``. Test mode and the chains are
described in ``doc/integration.rst``.

Sample bus
==========

The channelizer presents one pair of samples per clk_core cycle, with ``smp_valid`` high. The
framing (four cycles a frame, subchannels 2c and 2c + 1 in frame phase c, one 3-bit tag a lane)
is given in ``doc/plan.rst``, Input framing.

After a core reset the block ignores the bus until the first pair with ``smp_valid`` high, good
tags and phase 0. That pair is frame 0, and ALIGNED reads 1 from then on. The block then
expects phase 1, 2, 3, 0, ... in successive cycles and never realigns until the next
core reset. Pairs before frame 0 are ignored and set no status bit. A channelizer that slips
must be followed by a core reset.

Latency and symbol values are specified only for continuous input, which means a valid pair
with good tags and the expected phase in every cycle from frame 0 on. Anything else is an error
condition:

==================================== =======================================================
Input after frame 0                  Outcome
==================================== =======================================================
``smp_valid`` high, bad tags or a    the pair is dropped and ``BAD_TAG`` is set
phase other than the expected one
``smp_valid`` low                    nothing is written and ``GAP`` is set
==================================== =======================================================

The frame count runs on through a gap or a dropped pair, so later frames keep their place in
time. The word that the missing pair should have written keeps its old content. It is read like
any other, 1 + d(s) frames later, in a frame that is marked valid, and the symbols made from it
are not the specified ones. Nothing on the symbol bus marks them. The sticky bit is the only sign.

After the first 256 frames that follow a core reset, the old content is the sample of the same
phase 256 frames earlier. Within the first 256 frames it is a word that has not been written
since the reset. In silicon that is whatever the macro held from before the reset or from
power-up, and in four-state simulation it is X, which spreads through the filters and both
loops and can reach ``sym_valid``. The start-up rule of the deskew buffer counts frames, not
written words, so it does not hold such a frame back. After either kind of error the
specified behaviour returns only with a core reset followed by continuous input.

Symbol bus
==========

``sym_valid`` is high for one cycle per soft symbol, at most one symbol per cycle. ``sym_data``
carries Q and I as 8-bit two's complement values from -127 to 127, and it is ``16'h0080``
(I = -128) whenever ``sym_valid`` is low. The decoder must take every symbol in the cycle in
which it is presented. A carrier at r symbols per cycle leaves about (1 - r) x 1,000 empty
cycles in every 1,000, for example one at 0.999 symbol per cycle.

For continuous input, and with the pad inside its range, the symbol centred on each carrier
frame leaves exactly L cycles after the edge that captures the last sample that the frame uses,
where L is the LATENCY register. The exact definition, the pad and the fixed count P + F = 44
are in ``doc/plan.rst``, Symbol buffer and constant latency. The pad lies inside 4 ... 2040
when

.. code-block:: none

   48 + m <= L <= 2084 + m,     m = min over s of (4 d(s) - floor(s/2))

so with all offsets at zero (m = -3) L may run from 45 to 2081. Outside that range the pad is
clamped, ``PAD_CLAMP`` is set and the latency is off by the clamped amount.

``sym_valid`` is held low, and BLANKING reads 1, for a window after a core reset and after every
write to LATENCY or to an offset, even one that leaves the value unchanged. The window lengths
are given in ``doc/plan.rst``, Blanking. After a write, the first blanked output is the one
presented on the first clk_core edge after the access edge, and symbols that fall inside the
window are lost. A further write inside the window starts it again from that write.

Registers
=========

Addresses not listed read as 0 and ignore writes. A write to a read-only register has no
effect. Unused bits of a register read as 0 and ignore writes.

======= ============== ====== ======== ===================================================
Addr    Name           Access Reset    Function
======= ============== ====== ======== ===================================================
0x00    ID             RO     0xCD01   identification word
0x01    CTRL           RW     0x0000   bit 0 TR_OPEN, bit 1 CR_OPEN: open the loop
0x02    STATUS         W1C    0x0400   sticky bits 4:0, live bits 10:8 (read only)
0x08+s  OFFSET[s]      RW     0x0000   offset of subchannel s in frames, bits 7:0
0x10    LATENCY        RW     0x0100   total latency L in cycles, bits 11:0
0x11    TR_PERIOD      RW     0x0833   nominal period excess, unsigned, 2^-20 sample
0x12    TR_GAIN        RW     0x00A2   bits 3:0 kp, bits 7:4 ki (right shifts)
0x13    CR_FREQ        RW     0x0000   carrier frequency, signed, 2^-16 turn per symbol
0x14    CR_GAIN        RW     0x00A4   bits 3:0 kp, bits 7:4 ki (right shifts)
0x18    TR_WORD        RO     0x0083   period excess X in force, bits 19:4 (2^-16 sample)
0x19    CR_INTEG       RO     0x0000   carrier integrator, bits 23:8 (2^-16 turn per symbol)
0x1A    PAD            RO     0x00D7   pad in force, bits 10:0
======= ============== ====== ======== ===================================================

The reset column gives what the first access after a core reset reads, with the sample bus
idle. STATUS reads 0x0400 because BLANKING is 1 during the start-up window. TR_WORD reads
TR_PERIOD shifted right by four while the loop is idle, and PAD reads 215, the pad of the reset
values of LATENCY and the offsets.

A write to an offset takes bits 7:0 and ignores bits 15:8, so 0x012C is stored as 44. A value
of 251 to 255 is stored as 250 and sets ``OFFSET_CLAMP``. An open loop has its proportional
term at zero and its integrator held, and it resumes from the held value when it is closed
again.

STATUS
------

===== ============= ======================================================
Bit   Name          Set by
===== ============= ======================================================
0     BAD_TAG       a valid pair dropped after frame 0 for its tags or phase
1     GAP           a cycle with smp_valid low after frame 0
2     OFFSET_CLAMP  an offset write with bits 7:0 above 250
3     PAD_CLAMP     every cycle in which the computed pad lies outside
                    4 ... 2040
4     TR_CLAMP      every cycle in which the timing period word is clamped
                    at one symbol per cycle
8     ALIGNED       live: the deskew buffer has found frame 0
9     READY         live: the deskew output is valid
10    BLANKING      live: the symbol buffer holds sym_valid low
===== ============= ======================================================

Writing 1 to a sticky bit clears it. PAD_CLAMP and TR_CLAMP are set again in every cycle while
their cause lasts, so a clear holds only once the cause has ended. The timing period word's
upper clamp sets no bit.

Register port
=============

The register port is a four-phase handshake on clk_reg. The master sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees
``reg_ack`` high. It then drops ``reg_req``, and ``reg_ack`` falls in reply. The next transfer
may start once the master has seen ``reg_ack`` low. ``reg_rdata`` is loaded one clk_reg edge
before ``reg_ack`` rises and holds until the next transfer is answered, except after a register
port reset (see below). A read returns the register. A write returns the contents of the
register just before the write (for STATUS, the bits before they are cleared).

Inside the block, the bridge in clk_reg holds the address, direction and data of one transfer in
registers that have no reset and change only when a new transfer is accepted. It raises an
internal request level, which reaches clk_core through a two-flop synchronizer. The
configuration registers make the access on the clk_core edge after they see it, hold the read
data and raise an acknowledge level, which returns to clk_reg through a second synchronizer. The
bridge drops the internal request as soon as it sees the acknowledge, so every accepted transfer
makes exactly one access in clk_core, whatever the master does with ``reg_req`` afterwards.

The table counts clk_reg edges from R0, the first edge at which ``reg_req`` is seen high. Where
two edges are given, the later one applies when the access lands late in the clk_reg cycle or a
synchronizer resolves late.

========================== ========================================================
Edge                       Event
========================== ========================================================
R0                         ``reg_req`` is captured
R1                         the transfer is accepted, and ``reg_write``, ``reg_addr``
                           and ``reg_wdata`` are taken from the pins
R2                         the internal request rises
R2 + 24 ns to R2 + 49 ns   the access is made on a clk_core edge
R4 or R5                   the acknowledge is seen in clk_reg
R5 or R6                   ``reg_rdata`` is loaded and the internal request falls
R6 or R7                   ``reg_ack`` rises
========================== ========================================================

The access edge is the second clk_core edge after the one at which the synchronizer's first
stage captures the internal request. It falls 24 to about 37 ns after R2, or one clk_core cycle
later when the synchronizer resolves late.

When ``reg_req`` is first seen low at edge Rn, ``reg_ack`` falls at Rn+1. The internal handshake
returns to idle two or three clk_reg cycles after the internal request falls. A new request is
accepted on the edge after it is first seen, but never before the handshake is idle. A master
that reacts on the next edge each time completes a transfer every 11 or 12 clk_reg cycles, about
460 ns.

A master that breaks the protocol still gets exactly one access per accepted transfer. The
access uses the values on the pins at R1, whatever they are afterwards. If ``reg_req`` falls
before ``reg_ack`` rises, ``reg_ack`` is high for one clk_reg cycle when the answer arrives.

When a write takes effect
-------------------------

A write takes effect on the clk_core edge of its access, at least three clk_reg cycles before
``reg_ack`` rises. The configuration outputs to the units change on that edge, so the units see
the new value from the next clk_core cycle. A master that has seen ``reg_ack`` can rely on the
write having reached the core.

==================== ============================================================
Register             Use of a new value
==================== ============================================================
OFFSET[s]            the deskew buffer copies the offsets at the edge that starts
                     phase 0 of every frame, so the first frame read with the new
                     value is the first one whose phase 0 starts after the access
                     edge
LATENCY, OFFSET[s]   the symbol buffer starts its blanking window, even when the
                     value is unchanged. PAD shows the new pad within five
                     clk_core cycles of the access edge, long before the next
                     transfer can read it
CTRL, TR_*, CR_*     from the next clk_core cycle, so each loop takes the value
                     at its next update, without blanking
STATUS               the bits written with 1 clear on the access edge
==================== ============================================================

Resets
======

Each domain has its own reset pin. Both are asserted asynchronously and released through a
two-flop synchronizer, so the logic behind a pin leaves reset on the second edge of its own clock
after the pin rises. ``rst_core_n`` also has a second synchronizer clocked by clk_reg. That copy
clears the bridge's internal request and its acknowledge synchronizer, and it keeps ``reg_ack``
from rising while the core is in reset. When ``test_mode`` is high all three synchronizers are
bypassed and the pins drive the resets directly.

Core reset
----------

``rst_core_n`` clears the whole datapath, every configuration register to its reset value and
the sticky status bits. While it is asserted ``sym_valid`` is low and the sample bus is ignored.
After the release the block starts up as after power-on. The first pair is taken on the third
clk_core edge after the pin rises, the deskew buffer waits for frame 0 and the symbol buffer
blanks its output. The SRAM contents are not cleared. The port logic in clk_reg keeps its
state, so a core reset alone never cuts a transfer.

=================================== ==================================================
Transfer when ``rst_core_n`` falls  Outcome
=================================== ==================================================
none                                a request raised during the reset is taken into the
                                    bridge but not sent to the core. The access is made
                                    after the reset and acknowledged then
accepted, ``reg_ack`` still low     held, and made after the reset. A write lands in
                                    the cleared register and a read returns the value
                                    after the reset, even if the core had made the
                                    access just before the reset
``reg_ack`` high                    ``reg_ack`` stays high until ``reg_req`` falls.
                                    The access is not repeated, so an acknowledged
                                    write is cleared by the reset like every other
                                    register
=================================== ==================================================

``reg_ack`` never rises while ``rst_core_n`` is low. The core leaves reset on its second clk_core
edge after the pin rises and the bridge's copy on the second clk_reg edge, so the core is always
running before the bridge sends it a request.

Register port reset
-------------------

``rst_reg_n`` clears only the port logic in clk_reg. ``reg_ack`` goes low and ``reg_rdata`` reads
0. The configuration, the status bits and the datapath are not affected. While the reset is
asserted ``reg_req`` is ignored.

=================================== ==================================================
Transfer when ``rst_reg_n`` falls   Outcome
=================================== ==================================================
none                                no effect
accepted, not yet sent to clk_core  dropped, and the register is not accessed
sent to clk_core, ``reg_ack`` low   the access is completed in clk_core and its answer
                                    is discarded. ``reg_rdata`` may take the discarded
                                    read data after the release, with ``reg_ack`` low
``reg_ack`` high                    ``reg_ack`` falls, and the access has been made
=================================== ==================================================

The master cannot tell whether a cut transfer had been sent to clk_core. A write cut by a reg
reset is the only uncertain outcome. It lands whole at its own address or not at all, because
the held address and data have no reset and change only when a new transfer is accepted. Nothing
else changes, and the master must read the register back or repeat the write. A cut read has no
effect, since no read has a side effect.

First access after a reset
--------------------------

After ``rst_reg_n`` rises, a request that the master raises in the first clk_reg cycle is
captured on the third clk_reg edge after the pin and is then handled as R0 in the table above.
If a cut transfer is still completing in clk_core, acceptance waits until the internal handshake
is idle, at most eight clk_reg cycles after the reset began. The access sees the configuration
as it was before the reset, plus the cut write if it landed. A master that holds ``reg_req`` high
through a reg reset starts a new transfer with it after the release, so its access is made
again.

After ``rst_core_n`` rises, a request raised in the first clk_reg cycle, or one left waiting
during the reset, runs with the normal timing. The bridge's copy of the reset is released on the
second clk_reg edge and the internal request rises on the third. The access sees every register
at its reset value (ID reads ``0xCD01`` and LATENCY ``0x0100``) and the sticky bits at 0, and a
write in it lands. The live bits show the units starting up, so BLANKING reads 1 until the
start-up window of the symbol buffer ends.

Requests that meet
==================

The port carries one transfer at a time, so two register accesses never meet, and a write and a
read never fall in the same cycle. The cases below are those in which an access meets a reset,
the datapath or another write on one address or resource.

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
register write while ``rst_core_n`` falls   if ``reg_ack`` has not risen, the write is made
                                            after the reset and holds. If it has risen, the
                                            reset clears the register
register read while ``rst_core_n`` falls    if ``reg_ack`` has not risen, the read returns the
                                            value after the reset, otherwise the value before
                                            the reset
write while ``rst_reg_n`` falls             only that write is uncertain, and it lands whole at
                                            its own address or not at all
``rst_reg_n`` low during a core reset       a request held for the core is dropped and never
                                            made. Both resets may be released in either order
sample pair while ``rst_core_n`` is low     ignored, and nothing is written
OFFSET[s] write while subchannel s is read  the working offsets change only at frame phase 0, so
                                            every frame is read entirely with the old set or
                                            entirely with the new one
OFFSET[s] raised beyond the frames counted  the deskew output is invalid, and READY reads 0,
since frame 0                               until 1 + d(s) frames have passed since frame 0
LATENCY or OFFSET[s] write during a         the window starts again from the new write, with
blanking window                             the new pad
read of STATUS, TR_WORD, CR_INTEG or PAD    the read returns the value held just before the
while the datapath updates it               access edge, all 16 bits from that one edge. A bit
                                            set in the same cycle reads as 1 at the next read,
                                            and nothing is lost
W1C write in the cycle of a set             the set wins and the bit stays 1
write to a register that a unit uses        the unit sees the old value up to the access edge
                                            and the new one from the next cycle
bad tags against a scheduled deskew read    they cannot meet. A pair is written only in the slot
                                            of its own frame phase, which the read schedule
                                            keeps free, and a dropped pair writes nothing
symbol-buffer write against its read        they cannot meet. Even cycles write and odd cycles
                                            read
=========================================== ====================================================

Releases
========

================ ====== ============================================================================
Release          ID     Interface
================ ====== ============================================================================
1.0, 1.0.1       0xCD01 as this document gives it without the lock indicator. STATUS bits 5 and 11
                        read 0, and address 0x15 is not a register: it reads 0 and ignores writes
1.1              0xCD02 adds the carrier lock indicator: CR_UNLOCK (STATUS bit 5, sticky), CR_LOCK
                        (STATUS bit 11, live) and LOCK_THR (0x15, reset 0x00A8). Every other
                        register, port, timing and reset behaviour is that of 1.0.1
================ ====== ============================================================================

Release 1.1 is an ECO on 1.0.1's layout, and its interface is this document with
``eco/lock/01-spec.patch`` applied: ``make lock_src`` writes it to
``build/lock/src/doc/interface.rst``, where the register table, the STATUS bits, the resets and
the table of requests that meet give the lock indicator. The lock average, its bound and the
reset value of LOCK_THR are derived in the same copy of ``doc/plan.rst``, Lock indicator.
