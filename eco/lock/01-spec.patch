diff -ruN '--exclude=__pycache__' '--exclude=cases' a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-22 17:58:35.380402967 +0000
+++ b/doc/interface.rst	2026-12-22 17:58:35.387070031 +0000
@@ -116,15 +116,16 @@
 ======= ============== ====== ======== ===================================================
 Addr    Name           Access Reset    Function
 ======= ============== ====== ======== ===================================================
-0x00    ID             RO     0xCD01   identification word
+0x00    ID             RO     0xCD02   identification word
 0x01    CTRL           RW     0x0000   bit 0 TR_OPEN, bit 1 CR_OPEN: open the loop
-0x02    STATUS         W1C    0x0400   sticky bits 4:0, live bits 10:8 (read only)
+0x02    STATUS         W1C    0x0400   sticky bits 5:0, live bits 11:8 (read only)
 0x08+s  OFFSET[s]      RW     0x0000   offset of subchannel s in frames, bits 7:0
 0x10    LATENCY        RW     0x0100   total latency L in cycles, bits 11:0
 0x11    TR_PERIOD      RW     0x0833   nominal period excess, unsigned, 2^-20 sample
 0x12    TR_GAIN        RW     0x00A2   bits 3:0 kp, bits 7:4 ki (right shifts)
 0x13    CR_FREQ        RW     0x0000   carrier frequency, signed, 2^-16 turn per symbol
 0x14    CR_GAIN        RW     0x00A4   bits 3:0 kp, bits 7:4 ki (right shifts)
+0x15    LOCK_THR       RW     0x00A8   carrier lock threshold, bits 11:0
 0x18    TR_WORD        RO     0x0083   period excess X in force, bits 19:4 (2^-16 sample)
 0x19    CR_INTEG       RO     0x0000   carrier integrator, bits 23:8 (2^-16 turn per symbol)
 0x1A    PAD            RO     0x00D7   pad in force, bits 10:0
@@ -153,15 +154,45 @@
                     4 ... 2040
 4     TR_CLAMP      every cycle in which the timing period word is clamped
                     at one symbol per cycle
+5     CR_UNLOCK     every fall of CR_LOCK with the carrier loop closed
 8     ALIGNED       live: the deskew buffer has found frame 0
 9     READY         live: the deskew output is valid
 10    BLANKING      live: the symbol buffer holds sym_valid low
+11    CR_LOCK       live: the lock average lies below LOCK_THR and the
+                    carrier loop is closed
 ===== ============= ======================================================
 
 Writing 1 to a sticky bit clears it. PAD_CLAMP and TR_CLAMP are set again in every cycle while
 their cause lasts, so a clear holds only once the cause has ended. The timing period word's
 upper clamp sets no bit.
 
+CR_LOCK compares the lock average A >> 6, the mean magnitude of the carrier phase error over
+about 64 symbols, with LOCK_THR. A fall is a cycle in which CR_LOCK reads 0 after reading 1 in
+the cycle before, with CR_OPEN low. Opening the carrier loop therefore clears CR_LOCK without
+setting CR_UNLOCK. The average, its width and the reset value of LOCK_THR are derived in
+Conch-DEMOD implementation, Lock indicator.
+
+One threshold with no hysteresis decides CR_LOCK. While the timing and carrier loops acquire, the
+average can cross LOCK_THR more than once, and CR_LOCK then toggles. Every fall sets CR_UNLOCK,
+which may therefore be set before the carrier has ever locked. Software should clear CR_UNLOCK
+(write 1 to STATUS bit 5) once acquisition is over, and rely on the bit only after that clear.
+
+The reset value 0x0A8 is set for a carrier whose I and Q parts on ``smp_data`` are 23.5 LSB RMS
+over all eight subchannels, at Es/N0 15 dB. The lock average scales with the carrier's
+amplitude, so LOCK_THR must be set in proportion to the level, to 168 x R / 23.5 for R LSB RMS
+(0x054 at 11.7 LSB RMS). A threshold left at 0x0A8 for a weaker carrier can show a carrier
+outside the loop's pull-in as locked.
+
+Noise raises the lock average of a locked carrier as well. 0x0A8 and the rule above hold down to
+Es/N0 11 dB, the lowest at which the model shows no fall of CR_LOCK on a locked carrier, and
+there the largest locked average lies only 2% under the threshold. Below 11 dB CR_LOCK falls on
+a locked carrier and sets CR_UNLOCK, so software must raise LOCK_THR to 8 x R. That is 0x0C8 at
+25 LSB RMS, the level of the carrier above at 10 dB, and a carrier outside the pull-in still
+reads at least 14% above it. Nothing below 10 dB was modelled.
+
+CR_LOCK means carrier lock only once symbol timing has settled: while the timing loop acquires,
+or where it cannot settle, the average can fall below LOCK_THR with the carrier out of reach.
+
 Register port
 =============
 
@@ -233,6 +264,8 @@
                      transfer can read it
 CTRL, TR_*, CR_*     from the next clk_core cycle, so each loop takes the value
                      at its next update, without blanking
+LOCK_THR             on the access edge, so CR_LOCK compares with the new value
+                     from the next clk_core cycle
 STATUS               the bits written with 1 clear on the access edge
 ==================== ============================================================
 
@@ -250,7 +283,9 @@
 ----------
 
 ``rst_core_n`` clears the whole datapath, every configuration register to its reset value and
-the sticky status bits. While it is asserted ``sym_valid`` is low and the sample bus is ignored.
+the sticky status bits. It sets the lock average to all ones, so CR_LOCK reads 0 until the
+carrier loop has run again, and it clears the fall detector. While it is asserted ``sym_valid``
+is low and the sample bus is ignored.
 After the release the block starts up as after power-on. The first pair is taken on the third
 clk_core edge after the pin rises, the deskew buffer waits for frame 0 and the symbol buffer
 blanks its output. The SRAM contents are not cleared. The port logic in clk_reg keeps its
@@ -280,8 +315,8 @@
 -------------------
 
 ``rst_reg_n`` clears only the port logic in clk_reg. ``reg_ack`` goes low and ``reg_rdata`` reads
-0. The configuration, the status bits and the datapath are not affected. While the reset is
-asserted ``reg_req`` is ignored.
+0. The configuration, the status bits and the datapath are not affected, and that includes
+LOCK_THR, CR_UNLOCK and the lock average. While the reset is asserted ``reg_req`` is ignored.
 
 =================================== ==================================================
 Transfer when ``rst_reg_n`` falls   Outcome
@@ -314,9 +349,9 @@
 After ``rst_core_n`` rises, a request raised in the first clk_reg cycle, or one left waiting
 during the reset, runs with the normal timing. The bridge's copy of the reset is released on the
 second clk_reg edge and the internal request rises on the third. The access sees every register
-at its reset value (ID reads ``0xCD01`` and LATENCY ``0x0100``) and the sticky bits at 0, and a
-write in it lands. The live bits show the units starting up, so BLANKING reads 1 until the
-start-up window of the symbol buffer ends.
+at its reset value (ID reads ``0xCD02``, LATENCY ``0x0100`` and LOCK_THR ``0x00A8``) and the
+sticky bits at 0, and a write in it lands. The live bits show the units starting up. BLANKING
+reads 1 until the start-up window of the symbol buffer ends, and CR_LOCK reads 0.
 
 Requests that meet
 ==================
@@ -350,9 +385,23 @@
 while the datapath updates it               access edge, all 16 bits from that one edge. A bit
                                             set in the same cycle reads as 1 at the next read,
                                             and nothing is lost
-W1C write in the cycle of a set             the set wins and the bit stays 1
+W1C write in the cycle of a set             the set wins and the bit stays 1. For CR_UNLOCK
+                                            the set is a fall in the cycle that ends with the
+                                            access edge
 write to a register that a unit uses        the unit sees the old value up to the access edge
                                             and the new one from the next cycle
+LOCK_THR write                              CR_LOCK uses the old threshold up to the access
+                                            edge and the new one from the next cycle. A fall
+                                            that the new threshold causes sets CR_UNLOCK
+CTRL write that sets CR_OPEN                an error taken in the access cycle still enters
+                                            the lock average in the next cycle, and the
+                                            average holds after that. CR_LOCK reads 0 from the
+                                            next cycle, and no fall is recorded
+CTRL write that clears CR_OPEN              the average resumes from its held value, with
+                                            the first new error one cycle after it is taken,
+                                            and CR_LOCK may read 1 from the next cycle on
+read of STATUS while the lock average       CR_LOCK comes from the average as held just before
+updates                                     the access edge
 bad tags against a scheduled deskew read    they cannot meet. A pair is written only in the slot
                                             of its own frame phase, which the read schedule
                                             keeps free, and a dropped pair writes nothing
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-22 17:58:35.380476285 +0000
+++ b/doc/plan.rst	2026-12-22 17:58:35.387022081 +0000
@@ -346,6 +346,147 @@
 The soft symbol is ``sat127((Z + 4) >>> 3)`` for each part, so I = -128
 never occurs in a symbol and marks an empty slot.
 
+Lock indicator
+--------------
+
+The carrier loop flags lock when a running average of its phase error is
+small. A is an 18-bit unsigned register, M and U hold the error magnitude
+and its update flag for one cycle, and ``lock_prev`` holds CR_LOCK of the
+previous cycle. In the terms of the loop equations above:
+
+.. code-block:: none
+
+   M[t+1]         = |Ec[t]|
+   U[t+1]         = VEc[t] and not CR_OPEN[t]
+   A[t+1]         = A[t] - (A[t] >> 6) + M[t]   if U[t], else A[t]
+   CR_LOCK[t]     = (A[t] >> 6) < LOCK_THR[t] and not CR_OPEN[t]
+   lock_prev[t+1] = CR_LOCK[t]
+   fall[t]        = lock_prev[t] and not CR_LOCK[t] and not CR_OPEN[t]
+
+Each error therefore enters A one cycle after the loop takes it: the
+magnitude and the 18-bit sum lie in separate clock cycles, which one cycle
+at 82.5 MHz does not hold together. Against a 64-symbol average the cycle of
+delay does not matter. CR_LOCK is combinational from the registers of its own
+cycle. A >> 6 follows the mean of abs(Ec) over roughly the last 64 symbols.
+Every fall sets the sticky bit CR_UNLOCK on the next edge, even when a write
+of 1 to that bit lands on the same edge. A core reset sets A to all ones
+(262,143) and clears M, U, ``lock_prev`` and CR_UNLOCK. A >> 6 then reads
+4,095, so CR_LOCK is 0 for every 12-bit LOCK_THR until the loop has run.
+
+A CTRL write that opens the loop lands on its access edge. An error taken in
+the cycle that ends with that edge is still added to A in the next cycle, and
+from then on A holds. CR_LOCK reads 0 from the first cycle after the edge. No
+fall is recorded, because CR_OPEN is already high in the first cycle in which
+CR_LOCK reads 0. Closing the loop resumes A from its held value: CR_LOCK may
+rise in the first cycle, and the first new error enters A one cycle later.
+
+Because Ec = sgn(I) sgn(Q) (abs(Q) - abs(I)) with the derotated parts in
+-2048 ... 2047, abs(Ec) is at most 2048. The update A - floor(A / 64) never
+decreases as A grows, so from any A up to 2^18 - 1 it gives at most
+2^18 - 1 - 4095 + 2048, which is below 2^18 - 1, and A never wraps. It is never negative
+either. Seventeen bits would not do, because with 2^17 - 1 = 131,071 the
+subtracted floor(131,071 / 64) is 2,047, one short of the largest error.
+
+In the RTL, cycle t of the carrier loop is the clk_core cycle that follows
+edge c0 + t + 23, where c0 is the edge that captured frame 0, phase 0. A
+STATUS read returns CR_LOCK and CR_UNLOCK from the cycle that ends with its
+access edge.
+
+LOCK_THR resets to 168 (0x0A8). We chose it with the reference model
+(``model/lock_threshold.py``) over the bench's ten carrier cases that run
+without a reset, a write or a step in mid-run, at Es/N0 15 dB and the
+bench's carrier level, at which the I and Q parts of ``smp_data`` are
+23.5 LSB RMS over all eight subchannels. The locked figures come from the
+cases whose decisions settle, and the others from the cases whose symbol
+timing settles (RMS timing error below 0.1 symbol from acquisition on),
+each from 1,000 cycles after that point. The level is that RMS in LSB. The
+rows at 11.7 LSB repeat the derivation at half the carrier level, and the
+rows below 15 dB add noise to the same carriers, which raises their level:
+
+============================================== ===== ===== ===== ============ ===========
+Condition                                      Es/N0 Level Cases Mean abs(Ec) A >> 6
+============================================== ===== ===== ===== ============ ===========
+locked                                         15 dB 23.5  8     82           60 ... 129
+locked                                         12 dB 24.2  8     111          84 ... 162
+locked                                         11 dB 24.5  7     123          94 ... 164
+locked                                         10 dB 25.0  7     137          105 ... 179
+locked                                         15 dB 11.7  6     40           31 ... 62
+locked                                         10 dB 12.5  6     67           53 ... 88
+carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 23.5  8     260          228 ... 296
+carrier 1,024 LSB of CR_FREQ away, loop closed 12 dB 24.2  8     265          221 ... 308
+carrier 1,024 LSB of CR_FREQ away, loop closed 11 dB 24.5  7     269          224 ... 323
+carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 25.0  7     270          228 ... 316
+carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 11.7  6     136          115 ... 157
+carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 12.5  6     140          115 ... 165
+loop open                                      15 dB 23.5  8     275          held
+loop open                                      15 dB 11.7  6     139          held
+============================================== ===== ===== ===== ============ ===========
+
+Mean abs(Ec) is taken over the cases. In ``deskew_b`` and ``deskew_c`` the loop
+pulls in a CR_FREQ error of 576 LSB (0.0088 turn per symbol) and neither
+pulls in 896 LSB, at either level, so 1,024 LSB is safely outside. The
+geometric mean of the two averages, 146, would sit only 13% above the
+largest locked A >> 6. The geometric mean of the two extremes, 129 and 228,
+is 171.5, and we keep 168 next to it: it lies 30% above the largest locked
+A >> 6, and the smallest unlocked one lies 36% above it.
+
+Ec is the quadrature error of the derotated symbol, so at a given Es/N0 both
+averages scale with the carrier's amplitude, and LOCK_THR must be scaled with
+it. With R the RMS of the I and Q parts of ``smp_data`` in LSB, LOCK_THR is
+168 x R / 23.5, about 7.15 R. At half the level (11.7 LSB RMS) that gives 84
+(0x054), which lies 35% above the largest locked A >> 6 there, and the
+smallest unlocked one lies 37% above it. Left at 168, the threshold would call a carrier
+beyond the pull-in locked: at 14.1 LSB RMS, with the ``deskew_b`` set-up
+and CR_FREQ 1,024 LSB away, CR_LOCK reads 1 in 82% of the second half of
+the case with 155 falls, and never with LOCK_THR at 101. The bench case
+``half_level`` runs at 11.7 LSB RMS with LOCK_THR at 0x054, and checks lock
+after acquisition and no lock once the carrier steps 1,024 LSB away.
+
+Noise raises the locked average much faster than the level. From 15 to
+10 dB, R grows by 6% and the locked mean abs(Ec) by 67%, so the level rule
+alone does not cover a noisier carrier. We counted the falls of CR_LOCK in
+the second half of each locked case, where the loop has long settled. The
+bench's pulse peak clips the samples of ``workload`` at 11 dB and below and
+of ``guards`` at 10 dB, so those cases are left out there:
+
+===== ===== ==================== ==========================================
+Es/N0 Level LOCK_THR             Falls of the locked cases
+===== ===== ==================== ==========================================
+12 dB 24.2  168                  0
+11 dB 24.5  168                  0
+10 dB 25.0  168                  15 (13 in ``deskew_b``, 2 in ``rate_step``)
+10 dB 25.0  level rule, 175..184 2 (``deskew_b`` at 179)
+10 dB 25.0  200                  0
+10 dB 12.5  84                   9
+10 dB 12.5  level rule, 88..92   0
+10 dB 12.5  100                  0
+===== ===== ==================== ==========================================
+
+The reset value holds down to 11 dB, the lowest Es/N0 at which no locked
+case falls, and so does the level rule at 11 and 12 dB. The margin shrinks
+fast, though. 168 lies 30% above the largest locked A >> 6 at 15 dB, 4% at
+12 dB and only 2% at 11 dB, so a longer run at 11 dB can show a fall. For a
+carrier below 11 dB LOCK_THR must be raised to 8 R, which is 200 (0x0C8) at
+25.0 LSB RMS and 100 at 12.5 LSB RMS. At 10 dB that lies 12% above the
+largest locked A >> 6, and the smallest unlocked one lies 14% above it (14%
+and 15% at half the level). 8 R also lies between the locked and unlocked
+figures in every other row of the table, for example 188 at 15 dB against
+129 and 228. Nothing was run below 10 dB.
+
+CR_LOCK means carrier lock only once symbol timing has settled. With the
+carrier out of reach and the timing loop still acquiring, A >> 6 dips lower,
+to 199 (``late_start``), 191 (``ceiling``), 184 (``rate_step`` before its
+rewrite) and 125 (``guards``). Where the timing never settles, CR_LOCK reads
+1 for part of the time with the carrier within reach (34% and 71% of the
+second half of ``ceiling`` and ``guards``). At half the level the timing
+loop at ``TR_GAIN`` 0x0084 settles in only six of the ten cases, and in the
+other four CR_LOCK reads 1 in 41% to 54% of the second half.
+
+A >> 6 carries noise when it crosses LOCK_THR, so CR_LOCK can toggle for a
+few cycles during acquisition or a loss of lock, and each toggle from 1 to
+0 counts as a fall. Software should therefore clear CR_UNLOCK once the loop
+has locked, and not read a set bit from acquisition as a loss of lock.
+
 Symbol buffer and constant latency
 ==================================
 
