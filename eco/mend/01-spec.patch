diff --git a/doc/interface.rst b/doc/interface.rst
index 18ec50b..92c72aa 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -90,22 +90,24 @@ cycles in every 1,000, for example one at 0.999 symbol per cycle.
 
 For continuous input, and with the pad inside its range, the symbol centred on each carrier
 frame leaves exactly L cycles after the edge that captures the last sample that the frame uses,
-where L is the LATENCY register. The exact definition, the pad and the fixed count P + F = 44
-are in ``doc/plan.rst``, Symbol buffer and constant latency. The pad lies inside 4 ... 2040
-when
+where L is the LATENCY register. The exact definition, the pad and the fixed count
+P + F = 2T + 36, T being ``BRANCH_TAPS`` (44 at the four taps set), are in ``doc/plan.rst``,
+Symbol buffer and constant latency. The pad lies inside 4 ... 2040 when
 
 .. code-block:: none
 
-   48 + m <= L <= 2084 + m,     m = min over s of (4 d(s) - floor(s/2))
+   2T + 40 + m <= L <= 2T + 2076 + m,     m = min over s of (4 d(s) - floor(s/2))
 
-so with all offsets at zero (m = -3) L may run from 45 to 2081. Outside that range the pad is
-clamped, ``PAD_CLAMP`` is set and the latency is off by the clamped amount.
+With four taps that is 48 + m <= L <= 2084 + m, so with all offsets at zero (m = -3) L may
+run from 45 to 2081. Outside that range the pad is clamped, ``PAD_CLAMP`` is set and the
+latency is off by the clamped amount.
 
 ``sym_valid`` is held low, and BLANKING reads 1, for a window after a core reset and after every
 write to LATENCY or to an offset, even one that leaves the value unchanged. The window lengths
-are given in ``doc/plan.rst``, Blanking. After a write, the first blanked output is the one
-presented on the first clk_core edge after the access edge, and symbols that fall inside the
-window are lost. A further write inside the window starts it again from that write.
+are given in ``doc/plan.rst``, Blanking. After a write, the window blanks the pad + P + F
+outputs that follow the access edge, with the new pad, and the next output can be valid.
+Symbols that fall inside the window are lost. A further write inside the window starts it
+again from that write.
 
 Registers
 =========
@@ -128,13 +130,13 @@ Addr    Name           Access Reset    Function
 0x15    LOCK_THR       RW     0x00A8   carrier lock threshold, bits 11:0
 0x18    TR_WORD        RO     0x0083   period excess X in force, bits 19:4 (2^-16 sample)
 0x19    CR_INTEG       RO     0x0000   carrier integrator, bits 23:8 (2^-16 turn per symbol)
-0x1A    PAD            RO     0x00D7   pad in force, bits 10:0
+0x1A    PAD            RO     0x00D7   pad in force, bits 10:0, reset for four taps
 ======= ============== ====== ======== ===================================================
 
 The reset column gives what the first access after a core reset reads, with the sample bus
 idle. STATUS reads 0x0400 because BLANKING is 1 during the start-up window. TR_WORD reads
-TR_PERIOD shifted right by four while the loop is idle, and PAD reads 215, the pad of the reset
-values of LATENCY and the offsets.
+TR_PERIOD shifted right by four while the loop is idle. PAD reads the pad of the reset values
+of LATENCY and the offsets, 223 - 2T, which is 215 at four taps.
 
 A write to an offset takes bits 7:0 and ignores bits 15:8, so 0x012C is stored as 44. A value
 of 251 to 255 is stored as 250 and sets ``OFFSET_CLAMP``. An open loop has its proportional
@@ -147,24 +149,33 @@ STATUS
 ===== ============= ======================================================
 Bit   Name          Set by
 ===== ============= ======================================================
-0     BAD_TAG       a valid pair dropped after frame 0 for its tags or phase
-1     GAP           a cycle with smp_valid low after frame 0
+0     BAD_TAG       a valid pair dropped after frame 0 for its tags or
+                    phase, set on the second clk_core edge after the edge
+                    that captures the pair
+1     GAP           a cycle with smp_valid low after frame 0, set on the
+                    second clk_core edge after the edge that captures
+                    the pair
 2     OFFSET_CLAMP  an offset write with bits 7:0 above 250
 3     PAD_CLAMP     every cycle in which the computed pad lies outside
                     4 ... 2040
-4     TR_CLAMP      every cycle in which the timing period word is clamped
-                    at one symbol per cycle
+4     TR_CLAMP      every cycle in which TR_PERIOD plus the timing
+                    integrator lies below zero (the timing loop's lower
+                    guard, one symbol per cycle)
 5     CR_UNLOCK     every fall of CR_LOCK with the carrier loop closed
-8     ALIGNED       live: the deskew buffer has found frame 0
-9     READY         live: the deskew output is valid
-10    BLANKING      live: the symbol buffer holds sym_valid low
+8     ALIGNED       live: the deskew buffer has found frame 0, 1 from the
+                    edge after the one that captures frame 0
+9     READY         live: the deskew output is valid. It gives the
+                    validity of output frame f from the edge 4f + 6
+                    cycles after the one that captures frame 0
+10    BLANKING      live: 1 in each cycle in which the symbol bus
+                    carries an output that a window blanks
 11    CR_LOCK       live: the lock average lies below LOCK_THR and the
                     carrier loop is closed
 ===== ============= ======================================================
 
 Writing 1 to a sticky bit clears it. PAD_CLAMP and TR_CLAMP are set again in every cycle while
-their cause lasts, so a clear holds only once the cause has ended. The timing period word's
-upper clamp sets no bit.
+their cause lasts, so a clear holds only once the cause has ended. The timing loop's upper
+guard sets no bit.
 
 CR_LOCK compares the lock average A >> 6, the mean magnitude of the carrier phase error over
 about 64 symbols, with LOCK_THR. A fall is a cycle in which CR_LOCK reads 0 after reading 1 in
@@ -176,19 +187,25 @@ One threshold with no hysteresis decides CR_LOCK. While the timing and carrier l
 average can cross LOCK_THR more than once, and CR_LOCK then toggles. Every fall sets CR_UNLOCK,
 which may therefore be set before the carrier has ever locked. Software should clear CR_UNLOCK
 (write 1 to STATUS bit 5) once acquisition is over, and rely on the bit only after that clear.
-
-The reset value 0x0A8 is set for a carrier whose I and Q parts on ``smp_data`` are 23.5 LSB RMS
-over all eight subchannels, at Es/N0 15 dB. The lock average scales with the carrier's
-amplitude, so LOCK_THR must be set in proportion to the level, to 168 x R / 23.5 for R LSB RMS
-(0x054 at 11.7 LSB RMS). A threshold left at 0x0A8 for a weaker carrier can show a carrier
-outside the loop's pull-in as locked.
-
-Noise raises the lock average of a locked carrier as well. 0x0A8 and the rule above hold down to
-Es/N0 11 dB, the lowest at which the model shows no fall of CR_LOCK on a locked carrier, and
-there the largest locked average lies only 2% under the threshold. Below 11 dB CR_LOCK falls on
-a locked carrier and sets CR_UNLOCK, so software must raise LOCK_THR to 8 x R. That is 0x0C8 at
-25 LSB RMS, the level of the carrier above at 10 dB, and a carrier outside the pull-in still
-reads at least 14% above it. Nothing below 10 dB was modelled.
+``doc/plan.rst``, Carrier range and the timing clamp, gives the acquisition time.
+
+The reset value 0x0A8 is set for four taps and a carrier whose I and Q parts on ``smp_data``
+are 23.5 LSB RMS over all eight subchannels, at Es/N0 15 dB. The lock average scales with the
+carrier's amplitude, so LOCK_THR must be set in proportion to the level, to 168 x R / 23.5 for
+R LSB RMS (0x054 at 11.7 LSB RMS). A threshold left at 0x0A8 for a weaker carrier can show a
+carrier outside the loop's pull-in as locked.
+
+Noise raises the lock average of a locked carrier as well. With four taps, 0x0A8 holds down to
+Es/N0 13 dB, the lowest at which the model shows no fall of CR_LOCK on a locked carrier, and
+there the threshold lies 11% above the largest locked average. The rule above, applied at the
+noisier carrier's level, holds down to 11 dB. Below that CR_LOCK can fall on a locked carrier
+and set CR_UNLOCK, so software must raise LOCK_THR to 8 x R. That is 0x0C8 at 25 LSB RMS, the level of the carrier above at 10 dB, and a carrier
+outside the pull-in still reads at least 14% above it. Nothing below 10 dB was modelled.
+
+These figures and both rules hold for four taps. With eight taps the lock average of a carrier
+at the same level is higher, and 168 x R / 23.5 does not carry over. For a carrier whose parts
+are 23.5 LSB RMS before the noise, 0x0A8 then holds down to 14 dB and 0x0C8 down to 12 dB.
+``doc/plan.rst``, Lock indicator, gives the figures for both tap counts.
 
 CR_LOCK means carrier lock only once symbol timing has settled: while the timing loop acquires,
 or where it cannot settle, the average can fall below LOCK_THR with the carrier out of reach.
@@ -201,8 +218,9 @@ The register port is a four-phase handshake on clk_reg. The master sets ``reg_wr
 ``reg_ack`` high. It then drops ``reg_req``, and ``reg_ack`` falls in reply. The next transfer
 may start once the master has seen ``reg_ack`` low. ``reg_rdata`` is loaded one clk_reg edge
 before ``reg_ack`` rises and holds until the next transfer is answered, except after a register
-port reset (see below). A read returns the register. A write returns the contents of the
-register just before the write (for STATUS, the bits before they are cleared).
+port reset and at one alignment of a core reset (see below). A read returns the register. A
+write returns the contents of the register just before the write (for STATUS, the bits before
+they are cleared).
 
 Inside the block, the bridge in clk_reg holds the address, direction and data of one transfer in
 registers that have no reset and change only when a new transfer is accepted. It raises an
@@ -235,9 +253,9 @@ later when the synchronizer resolves late.
 
 When ``reg_req`` is first seen low at edge Rn, ``reg_ack`` falls at Rn+1. The internal handshake
 returns to idle two or three clk_reg cycles after the internal request falls. A new request is
-accepted on the edge after it is first seen, but never before the handshake is idle. A master
-that reacts on the next edge each time completes a transfer every 11 or 12 clk_reg cycles, about
-460 ns.
+accepted on the edge after it is first seen, but never before the edge after the handshake is
+idle. A master that reacts on the next edge each time completes a transfer every 11 or 12 clk_reg
+cycles, about 460 ns.
 
 A master that breaks the protocol still gets exactly one access per accepted transfer. The
 access uses the values on the pins at R1, whatever they are afterwards. If ``reg_req`` falls
@@ -276,7 +294,8 @@ Each domain has its own reset pin. Both are asserted asynchronously and released
 two-flop synchronizer, so the logic behind a pin leaves reset on the second edge of its own clock
 after the pin rises. ``rst_core_n`` also has a second synchronizer clocked by clk_reg. That copy
 clears the bridge's internal request and its acknowledge synchronizer, and it keeps ``reg_ack``
-from rising while the core is in reset. When ``test_mode`` is high all three synchronizers are
+from rising while the core is in reset, except at the first clk_reg edge after the pin falls
+(see Core reset). When ``test_mode`` is high all three synchronizers are
 bypassed and the pins drive the resets directly.
 
 Core reset
@@ -300,16 +319,25 @@ none                                a request raised during the reset is taken i
 accepted, ``reg_ack`` still low     held, and made after the reset. A write lands in
                                     the cleared register and a read returns the value
                                     after the reset, even if the core had made the
-                                    access just before the reset
+                                    access just before the reset. If the pin falls
+                                    between the edge that loads ``reg_rdata`` and
+                                    ``reg_ack``, ``reg_rdata`` has changed without
+                                    ``reg_ack``, and it is loaded again when the access
+                                    is made after the reset
 ``reg_ack`` high                    ``reg_ack`` stays high until ``reg_req`` falls.
                                     The access is not repeated, so an acknowledged
                                     write is cleared by the reset like every other
                                     register
 =================================== ==================================================
 
-``reg_ack`` never rises while ``rst_core_n`` is low. The core leaves reset on its second clk_core
-edge after the pin rises and the bridge's copy on the second clk_reg edge, so the core is always
-running before the bridge sends it a request.
+``reg_ack`` does not rise while ``rst_core_n`` is low, with one exception. When the pin falls
+just before a clk_reg edge, within the reset's delay through the bridge, ``reg_ack`` can still
+rise at that edge for an access that the core made before the reset. The transfer then ends as
+in the last row. Whatever the alignment of the pin, a transfer is either answered or held and
+made after the reset, never both and never neither, and one accepted at that edge is taken
+whole. The core leaves reset on its second clk_core edge after the pin rises and the
+bridge's copy on the second clk_reg edge, so the core is always running before the bridge sends it
+a request.
 
 Register port reset
 -------------------
@@ -338,13 +366,14 @@ effect, since no read has a side effect.
 First access after a reset
 --------------------------
 
-After ``rst_reg_n`` rises, a request that the master raises in the first clk_reg cycle is
-captured on the third clk_reg edge after the pin and is then handled as R0 in the table above.
-If a cut transfer is still completing in clk_core, acceptance waits until the internal handshake
-is idle, at most eight clk_reg cycles after the reset began. The access sees the configuration
-as it was before the reset, plus the cut write if it landed. A master that holds ``reg_req`` high
-through a reg reset starts a new transfer with it after the release, so its access is made
-again.
+After ``rst_reg_n`` rises, a request that the master raises in the first clk_reg cycle, or
+holds through the reset, is captured on the third clk_reg edge after the pin and is then
+handled as R0 in the table above.
+If a cut transfer is still completing in clk_core, acceptance waits until the edge after the
+internal handshake is idle, at most nine clk_reg cycles after the reset began. The access sees
+the configuration as it was before the reset, plus the cut write if it landed. A master that
+holds ``reg_req`` high through a reg reset starts a new transfer with it after the release, so
+its access is made again.
 
 After ``rst_core_n`` rises, a request raised in the first clk_reg cycle, or one left waiting
 during the reset, runs with the normal timing. The bridge's copy of the reset is released on the
@@ -363,12 +392,14 @@ the datapath or another write on one address or resource.
 =========================================== ====================================================
 Case                                        Outcome
 =========================================== ====================================================
-register write while ``rst_core_n`` falls   if ``reg_ack`` has not risen, the write is made
-                                            after the reset and holds. If it has risen, the
-                                            reset clears the register
-register read while ``rst_core_n`` falls    if ``reg_ack`` has not risen, the read returns the
-                                            value after the reset, otherwise the value before
-                                            the reset
+register write while ``rst_core_n`` falls   if ``reg_ack`` rises no later than the first
+                                            clk_reg edge after the pin falls, the reset clears
+                                            the register. Otherwise the write is made after
+                                            the reset and holds
+register read while ``rst_core_n`` falls    if ``reg_ack`` rises no later than the first
+                                            clk_reg edge after the pin falls, the read returns
+                                            the value before the reset, otherwise the value
+                                            after the reset
 write while ``rst_reg_n`` falls             only that write is uncertain, and it lands whole at
                                             its own address or not at all
 ``rst_reg_n`` low during a core reset       a request held for the core is dropped and never
@@ -417,13 +448,22 @@ Release          ID     Interface
 ================ ====== ============================================================================
 1.0, 1.0.1       0xCD01 as this document gives it without the lock indicator. STATUS bits 5 and 11
                         read 0, and address 0x15 is not a register: it reads 0 and ignores writes
-1.1              0xCD02 adds the carrier lock indicator: CR_UNLOCK (STATUS bit 5, sticky), CR_LOCK
-                        (STATUS bit 11, live) and LOCK_THR (0x15, reset 0x00A8). Every other
-                        register, port, timing and reset behaviour is that of 1.0.1
+1.1, 1.2         0xCD02 adds the carrier lock indicator: CR_UNLOCK (STATUS bit 5, sticky), CR_LOCK
+                        (STATUS bit 11, live) and LOCK_THR (0x15, reset 0x00A8). TR_CLAMP is set
+                        while the period word is clamped at one symbol per cycle, ``reg_ack``
+                        stays high after an early drop for as long as the next request, and a
+                        core reset at the answer edge can answer a transfer and still make it
+                        again. Every other register, port, timing and reset behaviour is that
+                        of 1.0.1
+1.4              0xCD02 as this document gives it. TR_CLAMP is set while TR_PERIOD plus the timing
+                        integrator lies below zero, ``reg_ack`` is high one cycle after an early
+                        drop, a core reset at the answer edge follows Core reset, and the loops'
+                        integrators round to nearest, which changes the symbol stream of every
+                        carrier. ID is 1.1's, so software cannot tell 1.4 from 1.1 or 1.2 by it
 ================ ====== ============================================================================
 
-Release 1.1 is an ECO on 1.0.1's layout, and its interface is this document with
-``eco/lock/01-spec.patch`` applied: ``make lock_src`` writes it to
-``build/lock/src/doc/interface.rst``, where the register table, the STATUS bits, the resets and
-the table of requests that meet give the lock indicator. The lock average, its bound and the
-reset value of LOCK_THR are derived in the same copy of ``doc/plan.rst``, Lock indicator.
+Release 1.1 is an ECO on 1.0.1's layout, and release 1.2 an ECO on 1.1's that changes only the
+clock network. Their interface is this document as ``eco/lock/01-spec.patch`` leaves it, and
+release 1.4's is this document as ``eco/mend/01-spec.patch`` leaves it in turn: ``make mend_src``
+writes it to ``build/mend/src/doc/interface.rst``. The lock average, its bound and the reset
+value of LOCK_THR are derived in the same copy of ``doc/plan.rst``, Lock indicator.
diff --git a/doc/plan.rst b/doc/plan.rst
index 38d1918..c667d2b 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -252,11 +252,13 @@ a valid pair m:
    p[m+1]    = p[m] - 2.0 + (strobe[m] ? 2.0 + X[m] : 0)
 
 On a strobe the on-time point is at sample ``2m + p[m]`` and the midpoint
-at ``2m + q[m]`` with ``q = p - 1.0 - (X >> 1)`` (in units of 2^-20,
-signed). For either point the base index is ``2m + floor(position)`` and mu
-is bits 19 to 10 of the position. The on-time base is ``2m`` or ``2m+1``,
-and the midpoint base is ``2m - 2``, ``2m - 1`` or ``2m``. In cycles with
-an invalid pair, p holds. After a core reset p is 0.
+at ``2m + q[m]`` with ``q[m] = p[m] - 1.0 - (X[m] >> 1)`` (in units of
+2^-20, signed), where X[m] is the word that the strobe of pair m adds in
+the equation above. For either point the base index is
+``2m + floor(position)`` and mu is bits 19 to 10 of the position. The
+on-time base is ``2m`` or ``2m+1``, and the midpoint base is ``2m - 2``,
+``2m - 1`` or ``2m``. In cycles with an invalid pair, p holds. After a
+core reset p is 0.
 
 Gardner detector and loop filter
 --------------------------------
@@ -269,13 +271,26 @@ on-time point ``yp`` (zero after reset):
    e = sat16((ym.I * (yp.I - y.I) + ym.Q * (yp.Q - y.Q)) >>> 4)
 
 The loop filter is proportional plus integral, with gains as right shifts
-``kp`` and ``ki`` (0 to 15) from ``TR_GAIN``. The word is clamped at
-``X = 0``, one symbol per cycle, only as a guard. Supported carriers run
-at up to 0.999 symbol per cycle. While the clamp acts, the integrator
-holds against every update that would lower the period further, but it
-always takes updates that raise it, so that a loop pushed onto the clamp
-by a change of the nominal word unwinds by itself. The same holds at the
-upper guard, ``X = 2^20 - 1``.
+``kp`` and ``ki`` (0 to 15) from ``TR_GAIN``. The integral increment is
+rounded to nearest, halves up, because a shift that rounds toward minus
+infinity biases the integrator by half an LSB per strobe, and a loop
+that starts near the detector's null has no timing error to balance it.
+Halves that round up leave a bias of half a unit of E itself, against
+up to 2^(ki-1) units for the shift alone. The carrier integrator below
+is rounded the same way. There the shift drops bits of its error only for
+``ki`` of 13 to 15, and the two roundings' biases are half a unit of Ec
+either way at 13, the rounding's being the smaller at 14 and 15.
+
+The word is clamped at ``X = 0``, one symbol per cycle, and at
+``X = 2^20 - 1``. The guards ``LOW`` and ``HIGH`` are judged on the
+nominal word and the integrator alone. At 0.999 symbol per cycle the
+proportional swing alone takes the whole sum below zero, so guards taken
+from it would trip on a locked carrier and bias the integrator upward
+until the loop slips. While ``LOW`` is set, the integrator holds against
+every update that would lower the period further, but it always takes
+updates that raise it, so that a loop pushed onto the guard by a change
+of the nominal word unwinds by itself. ``HIGH`` acts the same way at the
+upper end.
 
 The loop registers, in cycle terms, with E the detector output register
 and VE its valid bit:
@@ -283,13 +298,17 @@ and VE its valid bit:
 .. code-block:: none
 
    Pr[t+1]  = (VE[t] and not TR_OPEN) ? E[t] >>> kp : 0
-   inc      = E[t] >>> ki
+   inc      = rnd(E[t], ki)
    I[t+1]   = sat24(I[t] + inc)  if VE[t], not TR_OPEN, and not
                                  (LOW[t] and inc < 0) and not (HIGH[t] and inc > 0)
             = I[t]               otherwise
    s        = TR_PERIOD + Pr[t] + I[t]
+   g        = TR_PERIOD + I[t]
    X[t+1]   = 0 if s < 0, 2^20 - 1 if s > 2^20 - 1, else s
-   LOW[t+1] = s < 0,  HIGH[t+1] = s > 2^20 - 1
+   LOW[t+1] = g < 0,  HIGH[t+1] = g > 2^20 - 1
+
+with ``rnd(v, k) = (v + 2^(k-1)) >>> k`` for k > 0 and ``rnd(v, 0) = v``,
+which is ``v >>> k`` plus bit k - 1 of v.
 
 ``TR_PERIOD`` is the nominal excess in units of 2^-20 samples, so a
 carrier at r symbols per cycle takes ``round((2/r - 2) * 2^20)`` (2099 for
@@ -311,7 +330,9 @@ period word X                   1
 
 So the strobe of pair m gives ``E`` and ``VE`` in cycle m + 5, ``Pr`` and
 ``I`` in cycle m + 6 and ``X`` in cycle m + 7, which first moves ``p[m+8]``.
-The reference model reproduces these register relations exactly.
+The reference model reproduces these register relations exactly. In the
+RTL, cycle m of the timing loop, the cycle that takes pair m, is the
+clk_core cycle that follows edge c0 + m + 18.
 
 Carrier recovery
 ================
@@ -325,7 +346,7 @@ with valid bit ``V`` per cycle. ``V`` is the strobe of that pair.
    Z[t+2]  = derotate(Y[t], CS[t])
    Ec[t+1] = sgn(Z.I[t]) * Z.Q[t] - sgn(Z.Q[t]) * Z.I[t]      (sgn(v) = -1 if v < 0, else +1)
    Pc[t+1] = (VEc[t] and not CR_OPEN) ? (Ec[t] << 12) >>> kp : 0
-   Ic[t+1] = sat24(Ic[t] + ((Ec[t] << 12) >>> ki))  if VEc[t] and not CR_OPEN, else Ic[t]
+   Ic[t+1] = sat24(Ic[t] + rnd(Ec[t] << 12, ki))  if VEc[t] and not CR_OPEN, else Ic[t]
    theta[t+1] = theta[t] + Pc[t] + (V[t] ? (CR_FREQ << 8) + Ic[t] : 0)   mod 2^24
 
 with the derotation
@@ -339,9 +360,10 @@ and the table ``C[i] = min(1023, round(1024 cos(2 pi i / 256)))``,
 ``S[i] = min(1023, round(1024 sin(2 pi i / 256)))`` (with -1023 as the
 lower limit too). The symbol in cycle t0 thus moves the phase used for the
 symbol in cycle t0 + 6. ``CR_FREQ`` is signed, in units of 2^-16 turn per
-symbol. ``kp`` and ``ki`` come from ``CR_GAIN``. After a core reset theta,
-Ic, Pc and the table register are 0 (the table register then holds the
-entry for index 0 from the first cycle on).
+symbol. ``kp`` and ``ki`` come from ``CR_GAIN``, and ``rnd`` is the
+timing loop's rounding, which changes the step only for ``ki`` above 12.
+After a core reset theta, Ic, Pc and the table register are 0 (the table
+register then holds the entry for index 0 from the first cycle on).
 
 The soft symbol is ``sat127((Z + 4) >>> 3)`` for each part, so I = -128
 never occurs in a symbol and marks an empty slot.
@@ -393,99 +415,155 @@ STATUS read returns CR_LOCK and CR_UNLOCK from the cycle that ends with its
 access edge.
 
 LOCK_THR resets to 168 (0x0A8). We chose it with the reference model
-(``model/lock_threshold.py``) over the bench's ten carrier cases that run
-without a reset, a write or a step in mid-run, at Es/N0 15 dB and the
-bench's carrier level, at which the I and Q parts of ``smp_data`` are
-23.5 LSB RMS over all eight subchannels. The locked figures come from the
-cases whose decisions settle, and the others from the cases whose symbol
-timing settles (RMS timing error below 0.1 symbol from acquisition on),
-each from 1,000 cycles after that point. The level is that RMS in LSB. The
-rows at 11.7 LSB repeat the derivation at half the carrier level, and the
-rows below 15 dB add noise to the same carriers, which raises their level:
+(``model/lock_threshold.py``) at four taps, over the bench's ten carrier
+cases that run without a reset, a write or a step in mid-run, at Es/N0
+15 dB and the bench's carrier level, at which the I and Q parts of
+``smp_data`` are 23.5 LSB RMS over all eight subchannels. The locked figures
+come from the cases whose decisions settle, and the others from the cases
+whose symbol timing settles (RMS timing error below 0.1 symbol from
+acquisition on), each from 1,000 cycles after that point. The level is that
+RMS in LSB. The rows at 11.7 LSB repeat the derivation at half the carrier
+level, and the rows below 15 dB add noise to the same carriers, which
+raises their level. Every figure from here to the eight-tap table below is
+for four taps:
 
 ============================================== ===== ===== ===== ============ ===========
 Condition                                      Es/N0 Level Cases Mean abs(Ec) A >> 6
 ============================================== ===== ===== ===== ============ ===========
-locked                                         15 dB 23.5  8     82           60 ... 129
-locked                                         12 dB 24.2  8     111          84 ... 162
-locked                                         11 dB 24.5  7     123          94 ... 164
-locked                                         10 dB 25.0  7     137          105 ... 179
-locked                                         15 dB 11.7  6     40           31 ... 62
-locked                                         10 dB 12.5  6     67           53 ... 88
-carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 23.5  8     260          228 ... 296
-carrier 1,024 LSB of CR_FREQ away, loop closed 12 dB 24.2  8     265          221 ... 308
-carrier 1,024 LSB of CR_FREQ away, loop closed 11 dB 24.5  7     269          224 ... 323
-carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 25.0  7     270          228 ... 316
-carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 11.7  6     136          115 ... 157
-carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 12.5  6     140          115 ... 165
-loop open                                      15 dB 23.5  8     275          held
+locked                                         15 dB 23.5  6     82           62 ... 132
+locked                                         13 dB 23.9  7     102          78 ... 152
+locked                                         12 dB 24.2  8     113          87 ... 169
+locked                                         11 dB 24.5  7     125          96 ... 175
+locked                                         10 dB 24.9  6     138          107 ... 191
+locked                                         15 dB 11.7  6     40           31 ... 57
+locked                                         10 dB 12.5  6     67           53 ... 86
+carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 23.5  6     260          227 ... 297
+carrier 1,024 LSB of CR_FREQ away, loop closed 13 dB 23.9  7     263          224 ... 309
+carrier 1,024 LSB of CR_FREQ away, loop closed 12 dB 24.2  8     265          221 ... 313
+carrier 1,024 LSB of CR_FREQ away, loop closed 11 dB 24.5  7     268          230 ... 308
+carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 24.9  6     270          228 ... 313
+carrier 1,024 LSB of CR_FREQ away, loop closed 15 dB 11.7  6     135          119 ... 154
+carrier 1,024 LSB of CR_FREQ away, loop closed 10 dB 12.5  6     138          114 ... 163
+loop open                                      15 dB 23.5  6     277          held
 loop open                                      15 dB 11.7  6     139          held
 ============================================== ===== ===== ===== ============ ===========
 
-Mean abs(Ec) is taken over the cases. In ``deskew_b`` and ``deskew_c`` the loop
+Mean abs(Ec) is taken over the cases. At 15 dB and the full level,
+``late_start`` and ``rate_step`` miss the timing criterion at ``TR_GAIN``
+0x0084 (0.105 and 0.124 symbol) and are left out, although CR_LOCK reads 1
+throughout their second half. In ``deskew_b`` and ``deskew_c`` the loop
 pulls in a CR_FREQ error of 576 LSB (0.0088 turn per symbol) and neither
 pulls in 896 LSB, at either level, so 1,024 LSB is safely outside. The
-geometric mean of the two averages, 146, would sit only 13% above the
-largest locked A >> 6. The geometric mean of the two extremes, 129 and 228,
-is 171.5, and we keep 168 next to it: it lies 30% above the largest locked
-A >> 6, and the smallest unlocked one lies 36% above it.
+geometric mean of the two averages, 146, would sit only 10% above the
+largest locked A >> 6. The geometric mean of the two extremes, 132 and 227,
+is 173.1, and we keep 168 next to it: it lies 27% above the largest locked
+A >> 6, and the smallest unlocked one lies 35% above it.
 
 Ec is the quadrature error of the derotated symbol, so at a given Es/N0 both
 averages scale with the carrier's amplitude, and LOCK_THR must be scaled with
 it. With R the RMS of the I and Q parts of ``smp_data`` in LSB, LOCK_THR is
 168 x R / 23.5, about 7.15 R. At half the level (11.7 LSB RMS) that gives 84
-(0x054), which lies 35% above the largest locked A >> 6 there, and the
-smallest unlocked one lies 37% above it. Left at 168, the threshold would call a carrier
-beyond the pull-in locked: at 14.1 LSB RMS, with the ``deskew_b`` set-up
-and CR_FREQ 1,024 LSB away, CR_LOCK reads 1 in 82% of the second half of
-the case with 155 falls, and never with LOCK_THR at 101. The bench case
-``half_level`` runs at 11.7 LSB RMS with LOCK_THR at 0x054, and checks lock
-after acquisition and no lock once the carrier steps 1,024 LSB away.
+(0x054), which lies 47% above the largest locked A >> 6 there, and the
+smallest unlocked one lies 42% above it. Left at 168, the threshold would
+call a carrier beyond the pull-in locked: at 14.1 LSB RMS, with the
+``deskew_b`` set-up and CR_FREQ 1,024 LSB away, CR_LOCK reads 1 in 88% of
+the second half of the case with 115 falls, and never with LOCK_THR at 101.
+The bench case ``half_level`` runs at 11.7 LSB RMS with LOCK_THR at 0x054,
+and checks lock after acquisition and no lock once the carrier steps
+1,024 LSB away.
 
 Noise raises the locked average much faster than the level. From 15 to
-10 dB, R grows by 6% and the locked mean abs(Ec) by 67%, so the level rule
+10 dB, R grows by 6% and the locked mean abs(Ec) by 69%, so the level rule
 alone does not cover a noisier carrier. We counted the falls of CR_LOCK in
 the second half of each locked case, where the loop has long settled. The
-bench's pulse peak clips the samples of ``workload`` at 11 dB and below and
-of ``guards`` at 10 dB, so those cases are left out there:
+bench's pulse peak clips the samples of ``workload`` at 11 dB and below, so
+that case is left out there:
 
 ===== ===== ==================== ==========================================
 Es/N0 Level LOCK_THR             Falls of the locked cases
 ===== ===== ==================== ==========================================
-12 dB 24.2  168                  0
-11 dB 24.5  168                  0
-10 dB 25.0  168                  15 (13 in ``deskew_b``, 2 in ``rate_step``)
-10 dB 25.0  level rule, 175..184 2 (``deskew_b`` at 179)
-10 dB 25.0  200                  0
-10 dB 12.5  84                   9
+13 dB 23.9  168                  0
+13 dB 23.9  level rule, 168..176 0
+12 dB 24.2  168                  1 (``rate_step``)
+11 dB 24.5  168                  9 (6 in ``rate_step``, 3 in ``deskew_b``)
+10 dB 24.9  168                  16 (11 in ``deskew_b``, 4 in ``late_start``,
+                                 1 in ``min_latency``)
+10 dB 24.9  level rule, 175..184 14 (``deskew_b`` at 179)
+10 dB 24.9  200                  0
+10 dB 12.5  84                   2 (``deskew_b``)
 10 dB 12.5  level rule, 88..92   0
 10 dB 12.5  100                  0
 ===== ===== ==================== ==========================================
 
-The reset value holds down to 11 dB, the lowest Es/N0 at which no locked
-case falls, and so does the level rule at 11 and 12 dB. The margin shrinks
-fast, though. 168 lies 30% above the largest locked A >> 6 at 15 dB, 4% at
-12 dB and only 2% at 11 dB, so a longer run at 11 dB can show a fall. For a
-carrier below 11 dB LOCK_THR must be raised to 8 R, which is 200 (0x0C8) at
-25.0 LSB RMS and 100 at 12.5 LSB RMS. At 10 dB that lies 12% above the
-largest locked A >> 6, and the smallest unlocked one lies 14% above it (14%
-and 15% at half the level). 8 R also lies between the locked and unlocked
-figures in every other row of the table, for example 188 at 15 dB against
-129 and 228. Nothing was run below 10 dB.
+The reset value holds down to 13 dB, the lowest Es/N0 at which no locked
+case falls at 168. The level rule, which raises the threshold with the
+noisier carrier's level (170 to 181 at 12 and 11 dB), shows no fall down
+to 11 dB and first falls at 10 dB. The margin shrinks fast, though. 168
+lies 27% above the largest locked A >> 6 at 15 dB and 11% at 13 dB, and at
+12 dB the largest locked one, 169, lies above it. For a carrier below
+13 dB LOCK_THR must be raised to 8 R, which is 200 (0x0C8) at 25 LSB RMS
+and 100 at 12.5 LSB RMS. At 12 and 11 dB no locked case falls at 200. At
+10 dB 200 lies 5% above the largest locked A >> 6, and the smallest
+unlocked one lies 14% above it (16% and 14% at half the level). 8 R also
+lies between the locked and unlocked figures in every other row of the
+table, for example 188 at 15 dB against 132 and 227. Nothing was run below
+10 dB.
 
 CR_LOCK means carrier lock only once symbol timing has settled. With the
 carrier out of reach and the timing loop still acquiring, A >> 6 dips lower,
-to 199 (``late_start``), 191 (``ceiling``), 184 (``rate_step`` before its
-rewrite) and 125 (``guards``). Where the timing never settles, CR_LOCK reads
-1 for part of the time with the carrier within reach (34% and 71% of the
+to 199 (``late_start``), 185 (``ceiling``), 183 (``rate_step`` before its
+rewrite) and 216 (``guards``). Where the timing never settles, CR_LOCK reads
+1 for part of the time with the carrier within reach (33% and 78% of the
 second half of ``ceiling`` and ``guards``). At half the level the timing
 loop at ``TR_GAIN`` 0x0084 settles in only six of the ten cases, and in the
-other four CR_LOCK reads 1 in 41% to 54% of the second half.
+other four CR_LOCK reads 1 in 37% to 66% of the second half.
+
+With eight taps the synthesis bank delivers a carrier about 16% larger for
+the same level on ``smp_data``, so the locked average is higher and the
+level rule does not carry over. The eight-tap figures come from a random
+draw (``model/lock_threshold.py --taps 8``; ``--draw`` makes the same draw
+at four taps). At each Es/N0 it takes 200 carriers at rates from 0.97 to
+0.999 symbol per cycle, each at a frequency within 0.005 turn per symbol
+with ``CR_FREQ`` set to it, at any timing offset and phase, at the reset
+gains, with I and Q parts of 23.5 LSB RMS before the noise is added. Each
+runs for 40,000 cycles, and the figures count from cycle 10,000, after
+acquisition. The locked figures come from the carriers whose decisions hold
+by then, and the unlocked ones from the same carriers with ``CR_FREQ``
+1,024 LSB off, leaving out the at most five at each Es/N0 that the loop
+pulls in. A column of falls gives the carriers with a fall of CR_LOCK at
+that threshold:
+
+===== ==== ===== ======== ============= ============= ======== ========
+Es/N0 Taps Level Carriers Locked A >> 6 Unlocked from Falling  Falling
+                                                      at 168   at 200
+===== ==== ===== ======== ============= ============= ======== ========
+15 dB 8    24.2  200      65 ... 132    268           0        0
+14 dB 8    24.4  200      69 ... 142    261           0        0
+13 dB 8    24.7  200      82 ... 159    262           0        0
+12 dB 8    25.0  200      87 ... 184    261           46       0
+11 dB 8    25.3  200      100 ... 204   256           200      1
+10 dB 8    25.8  200      110 ... 225   256           200      197
+15 dB 4    24.2  200      54 ... 109    230           0        0
+14 dB 4    24.4  200      61 ... 125    230           0        0
+13 dB 4    24.6  200      67 ... 136    227           0        0
+12 dB 4    24.9  200      77 ... 152    225           0        0
+11 dB 4    25.3  200      83 ... 170    227           4        0
+10 dB 4    25.7  199      99 ... 192    219           199      0
+===== ==== ===== ======== ============= ============= ======== ========
+
+So with eight taps 0x0A8 holds down to 14 dB, where it lies 18% above the
+largest locked A >> 6, and 0x0C8 down to 12 dB, with 9% to spare. At
+13 dB no carrier of the draw fell at 0x0A8, but with only 6% to spare,
+which is too little to rely on. At four taps the draw bears out the
+figures above: 0x0A8 shows no fall down to 12 dB and 0x0C8 none down to
+10 dB, where it lies 4% above the largest locked A >> 6 and the smallest
+unlocked one lies 9% above it.
 
 A >> 6 carries noise when it crosses LOCK_THR, so CR_LOCK can toggle for a
 few cycles during acquisition or a loss of lock, and each toggle from 1 to
 0 counts as a fall. Software should therefore clear CR_UNLOCK once the loop
-has locked, and not read a set bit from acquisition as a loss of lock.
+has locked, for which Carrier range and the timing clamp gives the model's
+times, and not read a set bit from acquisition as a loss of lock.
 
 Symbol buffer and constant latency
 ==================================
@@ -546,9 +624,8 @@ Blanking
 
 A write to ``LATENCY`` or to any offset moves the read pointer and the
 data behind it, so ``sym_valid`` is held low until every slot read was
-written after the change settled. The window runs for ``pad + P + F``
-cycles, counted from the cycle in which the write reaches the symbol
-buffer, with the new pad.
+written after the change settled. The window blanks the ``pad + P + F``
+outputs that follow the access edge, with the new pad.
 
 After a core reset the buffer holds slots that were never written. The
 write pointer starts at the reset release and every cycle writes a slot,
@@ -571,16 +648,69 @@ The symbol bus carries at most one symbol per cycle, so a carrier faster
 than 82.5 Msymbol/s cannot pass. A loop whose nominal rate sat exactly on
 that ceiling could never move its strobes earlier, so the supported range
 ends at 0.999 symbol per cycle (82.42 Msymbol/s). The 0.1% left over
-covers oscillator and Doppler error and the loop's proportional swing. The
+covers oscillator and Doppler error and the loop's proportional swing.
+With ``TR_PERIOD`` set for 0.999, clean carriers up to 0.9993 symbol per
+cycle kept every symbol and left TR_CLAMP clear at both loop gains and
+tap counts in the design review's runs (finding M3). At 0.9995 and 0.9996
+TR_CLAMP was set again at ``TR_GAIN`` 0x0084, and from 0.9997 symbols were
+lost, so about 0.03% of the margin covers rate error. The
 fixed matched filter is designed for two samples per symbol, and
 ``TR_PERIOD`` reaches 0.0625 sample of excess, so the block supports
 carriers from 0.97 to 0.999 symbol per cycle. At 0.999 an empty slot
 appears once in every thousand cycles.
 
-The clamp at one symbol per cycle is a guard. A carrier above the ceiling
-drives the period word onto it, sets ``TR_CLAMP`` and loses symbols. With
-the anti-windup rule above, the integrator unwinds as soon as the error
-turns, for example after the nominal word is corrected in mid-traffic.
+The lower guard sits at one symbol per cycle. A carrier above the ceiling
+drives the integrator until ``TR_PERIOD + I`` falls below zero, which sets
+``LOW`` and ``TR_CLAMP`` and loses symbols. A supported carrier never sets
+it once acquired, since the proportional swing does not count. With the
+anti-windup rule above, the integrator unwinds as soon as the error turns,
+for example after the nominal word is corrected in mid-traffic.
+
+The acquisition figures come from the reference model
+(``model/acquisition.py``), at the reset gains. Its draw takes 2,400
+carriers at four taps and 1,600 at eight, in the supported range, each at
+a frequency within 0.005 turn per symbol, with ``CR_FREQ`` set to that
+frequency plus an error of up to 576 LSB, at any phase, with I and Q parts
+of 23.5 LSB RMS before the noise is added, and with the first strobe
+anywhere in the symbol or, for half of them, within 0.05 symbol of halfway
+between two symbols, where the timing loop starts at its unstable point.
+Each runs for 40,000 cycles, once clean and once at an Es/N0 from 12 to
+20 dB. A run is acquired from the cycle from which its decisions agree,
+apart from isolated errors that the noise causes, and CR_LOCK reads 1 to
+the end. Below 13 dB at four taps and 14 dB at eight, where Lock indicator
+shows that CR_LOCK can fall on a locked carrier, a run is acquired once its
+decisions hold and CR_LOCK has first read 1 for 2,000 cycles. With
+``--sweep`` the script runs 200 clean carriers of each tap count at every
+first-strobe timing from 0.44 to 0.56 symbol in steps of 0.002:
+
+==== ============= ======================= ============================
+Taps CR_FREQ error Draw: runs not acquired Sweep: carriers not acquired
+     in LSB                                at some timing
+==== ============= ======================= ============================
+4    0 to 128      0 of 1,036              0 of 42
+4    129 to 256    0 of 1,152              3 of 41
+4    257 to 384    3 of 1,060              5 of 52
+4    385 to 576    65 of 1,552             44 of 65
+8    0 to 128      0 of 710                0 of 46
+8    129 to 256    0 of 726                0 of 51
+8    257 to 384    1 of 698                2 of 36
+8    385 to 576    36 of 1,066             42 of 67
+==== ============= ======================= ============================
+
+So at four taps a carrier within 128 LSB of ``CR_FREQ`` (0.0020 turn per
+symbol) was acquired in every run, within 2,975 cycles of frame 0, and at
+eight taps a carrier within 256 LSB (0.0039 turn per symbol), within 2,335
+cycles. Beyond those errors a carrier may not be acquired, most often with
+its first strobe near halfway: while the timing loop leaves its unstable
+point, the carrier loop runs off and settles on a false lock, with CR_INTEG
+between 1,281 and 2,083 in magnitude, and stayed there to the end of every
+such run. CR_LOCK then stays 0: no run that was not acquired read 1 after
+cycle 4,000. A core reset starts acquisition again. The time grows as the
+first strobe nears halfway and noise spreads it, so these times bound the
+model's runs rather than every carrier. Once CR_LOCK had read 1 for 2,000
+cycles it read 1 to the end in every clean run and every noisy run from
+13 dB at four taps and 14 dB at eight. Frame 0 plus 2,975 cycles is cycle
+2,952 of the carrier loop, whose cycle t follows edge c0 + t + 23.
 
 Latency budget
 ==============
