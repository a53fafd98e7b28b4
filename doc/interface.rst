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
0x18    TR_WORD        RO     0x0000   period excess X, bits 19:4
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
