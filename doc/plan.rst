==========================
Conch-DEMOD implementation
==========================

Conch-DEMOD is the wideband carrier demodulator of the payload processor.
It takes one carrier from the channelizer as eight subchannels, realigns
them, rebuilds the carrier at 165 Msps, recovers symbol timing and carrier
phase, and hands one soft QPSK symbol per cycle to the decoder at a
programmed, constant latency. It is one flat block, ``conch_demod``, in
sky130hd at 82.5 MHz (12.121 ns) at ss_100C_1v60, with about 65,000
synthesized standard cells and six SRAM macros. The payload carries four
copies.

The ports and registers are specified in ``doc/interface.rst``. This
document covers the function, the number formats that the reference model
and the RTL share bit for bit, the latency, the floorplan, the clocking
and the budgets.

Data flow
=========

Samples enter on the west edge and symbols leave on the east edge. Every
unit is a fixed-latency pipeline with a valid bit beside the data. Nothing
stalls and nothing pushes back, because neither the channelizer nor the
decoder has a ready signal. Filter delay lines, loop integrators and NCOs
advance only on valid data, so bubbles pass through without corrupting
state.

.. table:: Units

   ==================== ================================================================ ========
   Module               Work                                                             Cycles
   ==================== ================================================================ ========
   ``deskew_buffer``    writes each frame by its tags, reads each subchannel at its      6
                        offset, captures read data at the macro, assembles frames
   ``synth_bank``       8-point inverse DFT, eight branch filters of ``BRANCH_TAPS``      12
                        taps, commutator to two samples per cycle
   ``timing_recovery``  RRC matched filter, cubic Farrow interpolator, Gardner           12
                        detector, PI loop filter, timing NCO
   ``carrier_recovery`` derotator, decision-directed phase detector, PI loop filter,     6
                        phase NCO with sine and cosine table, soft-symbol quantizer
   ``symbol_buffer``    time-indexed delay line over two macros, pad, blanking           1 + pad
   ``reg_bridge``       register port in clk_reg and the handshake into clk_core
   ``cfg_regs``         configuration and status registers in clk_core
   ==================== ================================================================ ========

Conventions
-----------

Cycle numbers count rising edges of clk_core. A register value "in cycle
t" is the value it holds after edge t. An equation ``R[t+1] = f(...[t])``
describes a register loaded at edge t+1 from values held in cycle t.

All arithmetic is two's complement. ``a >>> k`` is an arithmetic right
shift (rounding toward minus infinity). ``satN(v)`` limits v to the range
of an N-bit signed number. ``sat127(v)`` limits v to -127 ... 127. Rounding
is always written out as an added constant before the shift.

Input framing
-------------

A frame is four cycles and carries one sample of each of the eight
subchannels. In the cycle with frame phase c, lane 0 carries subchannel
2c and lane 1 carries subchannel 2c+1. ``smp_data`` is
``{lane 1 Q, lane 1 I, lane 0 Q, lane 0 I}`` with 8-bit signed fields, and
``smp_tag`` is ``{lane 1 tag, lane 0 tag}`` with 3-bit subchannel numbers.

A pair has good tags when the lane 0 tag is even and the lane 1 tag is the
lane 0 tag plus one. Its phase is then ``c = tag0[2:1]``.

Deskew buffer
=============

Alignment and frame count
-------------------------

After a core reset the deskew buffer waits for the first pair with
``smp_valid`` high, good tags and phase 0. That pair defines frame 0,
phase 0, and its arrival edge is called c0. From then on a free-running
phase counter and an 8-bit frame counter step once per cycle and never
realign until the next core reset. A channelizer that slips must be
recovered by a core reset.

After alignment, in the cycle in which the input register holds phase c of
frame f:

* a pair with ``smp_valid`` high, good tags and phase c is written to
  macro c at address ``f mod 256`` as the 32-bit word ``smp_data``;
* a pair with ``smp_valid`` high whose tags are bad or whose phase is not c
  is dropped, and the ``BAD_TAG`` status bit is set;
* a cycle with ``smp_valid`` low writes nothing and sets the ``GAP``
  status bit.

Latency is guaranteed only for continuous input. A dropped or missing pair
leaves the old word in place, and its frame is later read with stale data.
Because writes only ever happen in the slot that the schedule keeps free,
a write and a read never meet on one macro.

Reads
-----

Subchannel s of output frame f is read at address ``(f - 1 - d(s)) mod
256``, where d(s) is its offset in frames (0 to 250). The eight reads of
frame f are spread over its phases 1, 2 and 3, in the three slots in which
the macro is not written:

========= ============== ==============
Macro     Subchannels    Read phases
========= ============== ==============
0         0, 1           1, 2
1         2, 3           2, 3
2         4, 5           1, 3
3         6, 7           1, 2
========= ============== ==============

The lower subchannel of a macro is read in the earlier phase. Each macro's
``dout0`` goes straight into a 32-bit capture register at its pins, and the
wanted half is then moved into the assembled frame. The working offsets
are copied from the configuration registers at phase 0 of every frame, so
a frame is always read with one consistent set.

Start-up
--------

A read must never return a word that has not been written since the
core reset. The deskew buffer counts the frames completed since alignment,
saturating at 255. Output frame f is valid only when that count is at
least ``1 + max d(s)`` for the working offsets of frame f. The comparison is
made for every frame, so raising an offset beyond the frames written so far
also holds the output invalid until enough frames have been written. While
it is invalid the synthesis bank, the loops and the NCOs hold their state,
and the symbol buffer writes empty slots, so no symbol made from an
unwritten word ever reaches the bus.

This holds for continuous input only. The count is of frames, not of
written words, so a gap or a dropped pair within the first 256 frames
after a core reset leaves a word that is then read in a valid frame: a
word from before the reset, or an unknown one after power-up. That is an
error condition, flagged by the sticky status bits, and the bench case
``reset_stale`` records what the frozen RTL then does.

Synthesis bank
==============

Inverse DFT
-----------

For each valid deskew frame f with subchannel samples ``X[s]`` (complex,
8-bit parts), the inverse DFT gives eight complex branch inputs

.. code-block:: none

   y[p] = (sum over s of X[s] * Wq(s*p mod 8)) >>> 8       p = 0 ... 7

with the twiddles ``Wq(k) = 256 * exp(+j*2*pi*k/8)`` rounded to
integers, so their parts are 0, +-256 and +-181. The sum is exact, and
the shift is applied once to the real and imaginary parts of the exact
sum. Any radix-2 arrangement gives the same result as long as no
intermediate result is rounded. The results fit 12 bits (at most 1448).

Branch filters and commutator
-----------------------------

Branch p filters its own sequence of ``y[p]`` with the polyphase
component p of the prototype filter ``hq`` of length 8T, where T is
``BRANCH_TAPS``:

.. code-block:: none

   v[8f + p] = sat12((sum over t = 0 ... T-1 of hq[8t + p] * yp[f - t] + 64) >>> 7)

Here ``yp[f - t]`` is branch p's input from the t-th previous valid frame.
The shift by 7 rather than 10 gives the bank a gain of 8, which brings a
full-scale subchannel to the upper part of the 12-bit carrier range, where
the detector and quantizer scaling expect it.
The delay lines start at zero after a core reset. The rebuilt carrier ``v``
leaves the commutator two samples per cycle, ``(v[2m], v[2m+1])`` in the
cycle of pair m, where pair m = 4f + j carries samples 8f + 2j and
8f + 2j + 1.

The prototype is a Kaiser-windowed sinc with cutoff at one sixteenth of
the carrier sample rate, β = 5, scaled to a DC gain of 8 and rounded to
12-bit signed coefficients with 1024 standing for 1.0:

.. code-block:: none

   g[k]  = sinc((k - c) / 8) * kaiser(8T, 5)[k],     c = (8T - 1) / 2
   hq[k] = round(1024 * 8 * g[k] / sum(g))

``model/coeffs.py`` computes these tables for T = 4 to 8, the matched
filter and the sine and cosine table, and writes
``rtl/conch_coeffs_pkg.sv``. The package is generated and must not be
edited by hand.

Timing recovery
===============

Matched filter
--------------

The matched filter is a 13-tap root-raised-cosine filter at two samples
per symbol with roll-off 0.35, normalised to unity DC gain:

.. code-block:: none

   r[k]  = rrc((k - 6) / 2, 0.35),   k = 0 ... 12
   mq[k] = round(1024 * r[k] / sum(r))
   u[n]  = sat12((sum over k of mq[k] * v[n - k] + 512) >>> 10)

Its delay line advances only on valid pairs and starts at zero.

Interpolator
------------

A cubic Lagrange interpolator in Farrow form gives the value at
``k + mu`` from ``u[k-1] ... u[k+2]``. The basis terms are six times the
Lagrange coefficients, so that they need no division:

.. code-block:: none

   B3(k) = -u[k-1] + 3u[k] - 3u[k+1] + u[k+2]
   B2(k) = 3u[k-1] - 6u[k] + 3u[k+1]
   B1(k) = -2u[k-1] - 3u[k] + 6u[k+1] - u[k+2]
   B0(k) = 6u[k]

With a 10-bit unsigned fraction mu (0 to 1023, 1024 standing for one
sample) the Horner evaluation is

.. code-block:: none

   H2 = ((B3 * mu) >>> 10) + B2
   H1 = ((H2 * mu) >>> 10) + B1
   H0 = ((H1 * mu) >>> 10) + B0
   y  = sat12((H0 * 2731 + 8192) >>> 14)

The basis terms depend only on the sample stream, so they are computed
ahead of the loop for every sample index. The loop only selects among them.

Timing NCO
----------

The NCO keeps the position of the next symbol in samples, relative to the
first sample of the current pair, as ``p`` with 2 integer and 20 fraction
bits. The symbol period is ``2 + X`` samples, where the excess ``X`` is
held in 20 fraction bits (``0 <= X < 1``). A period of exactly two samples
is one symbol per cycle. In every cycle in which the timing recovery takes
a valid pair m:

.. code-block:: none

   strobe[m] = p[m] < 2.0
   p[m+1]    = p[m] - 2.0 + (strobe[m] ? 2.0 + X[m] : 0)

On a strobe the on-time point is at sample ``2m + p[m]`` and the midpoint
at ``2m + q[m]`` with ``q = p - 1.0 - (X >> 1)`` (in units of 2^-20,
signed). For either point the base index is ``2m + floor(position)`` and mu
is bits 19 to 10 of the position. The on-time base is ``2m`` or ``2m+1``,
and the midpoint base is ``2m - 2``, ``2m - 1`` or ``2m``. In cycles with
an invalid pair, p holds. After a core reset p is 0.

Gardner detector and loop filter
--------------------------------

With the on-time point ``y``, the midpoint ``ym`` and the previous strobe's
on-time point ``yp`` (zero after reset):

.. code-block:: none

   e = sat16((ym.I * (yp.I - y.I) + ym.Q * (yp.Q - y.Q)) >>> 4)

The loop filter is proportional plus integral, with gains as right shifts
``kp`` and ``ki`` (0 to 15) from ``TR_GAIN``. The word is clamped at
``X = 0``, one symbol per cycle, only as a guard. Supported carriers run
at up to 0.999 symbol per cycle. While the clamp acts, the integrator
holds against every update that would lower the period further, but it
always takes updates that raise it, so that a loop pushed onto the clamp
by a change of the nominal word unwinds by itself. The same holds at the
upper guard, ``X = 2^20 - 1``.

The loop registers, in cycle terms, with E the detector output register
and VE its valid bit:

.. code-block:: none

   Pr[t+1]  = (VE[t] and not TR_OPEN) ? E[t] >>> kp : 0
   inc      = E[t] >>> ki
   I[t+1]   = sat24(I[t] + inc)  if VE[t], not TR_OPEN, and not
                                 (LOW[t] and inc < 0) and not (HIGH[t] and inc > 0)
            = I[t]               otherwise
   s        = TR_PERIOD + Pr[t] + I[t]
   X[t+1]   = 0 if s < 0, 2^20 - 1 if s > 2^20 - 1, else s
   LOW[t+1] = s < 0,  HIGH[t+1] = s > 2^20 - 1

``TR_PERIOD`` is the nominal excess in units of 2^-20 samples, so a
carrier at r symbols per cycle takes ``round((2/r - 2) * 2^20)`` (2099 for
0.999). A cycle with ``LOW`` set sets the ``TR_CLAMP`` status bit.

Loop timing
-----------

The timing loop takes 7 cycles from the mu register to the period word:

=============================== ========
Step                            Cycles
=============================== ========
Farrow Horner evaluation        3
Gardner detector                2
loop filter (Pr, I)             1
period word X                   1
=============================== ========

So the strobe of pair m gives ``E`` and ``VE`` in cycle m + 5, ``Pr`` and
``I`` in cycle m + 6 and ``X`` in cycle m + 7, which first moves ``p[m+8]``.
The reference model reproduces these register relations exactly.

Carrier recovery
================

The timing recovery hands the carrier recovery one on-time point ``Y``
with valid bit ``V`` per cycle. ``V`` is the strobe of that pair.

.. code-block:: none

   CS[t+1] = (C, S) of table index theta[t] bits 23 to 16
   Z[t+2]  = derotate(Y[t], CS[t])
   Ec[t+1] = sgn(Z.I[t]) * Z.Q[t] - sgn(Z.Q[t]) * Z.I[t]      (sgn(v) = -1 if v < 0, else +1)
   Pc[t+1] = (VEc[t] and not CR_OPEN) ? (Ec[t] << 12) >>> kp : 0
   Ic[t+1] = sat24(Ic[t] + ((Ec[t] << 12) >>> ki))  if VEc[t] and not CR_OPEN, else Ic[t]
   theta[t+1] = theta[t] + Pc[t] + (V[t] ? (CR_FREQ << 8) + Ic[t] : 0)   mod 2^24

with the derotation

.. code-block:: none

   Z.I = sat12((Y.I * C + Y.Q * S + 512) >>> 10)
   Z.Q = sat12((Y.Q * C - Y.I * S + 512) >>> 10)

and the table ``C[i] = min(1023, round(1024 cos(2 pi i / 256)))``,
``S[i] = min(1023, round(1024 sin(2 pi i / 256)))`` (with -1023 as the
lower limit too). The symbol in cycle t0 thus moves the phase used for the
symbol in cycle t0 + 6. ``CR_FREQ`` is signed, in units of 2^-16 turn per
symbol. ``kp`` and ``ki`` come from ``CR_GAIN``. After a core reset theta,
Ic, Pc and the table register are 0 (the table register then holds the
entry for index 0 from the first cycle on).

The soft symbol is ``sat127((Z + 4) >>> 3)`` for each part, so I = -128
never occurs in a symbol and marks an empty slot.

Symbol buffer and constant latency
==================================

Each cycle writes one 16-bit slot, ``{Q, I}`` of the soft symbol, or
``16'h0080`` (I = -128, Q = 0) when the cycle has no symbol. Two slots
form a 32-bit word. Even cycles write a word and odd cycles read one,
through port 0 of whichever macro holds it, so 1,024 words give 2,048
cycles of delay. The read lags the write by the pad.

Latency
-------

Latency counts from the edge at which the input register captures the
last sample that a carrier frame uses to the edge at which the output
register presents the symbol centred on that frame.

Output frame f uses subchannel s from input frame f - 1 - d(s), which
arrives at edge ``c0 + 4(f - 1 - d(s)) + floor(s/2)``. The last of these
arrives at

.. code-block:: none

   A(f) = c0 + 4(f - 1) - min over s of (4 d(s) - floor(s/2))

The symbol centred on frame f is the one made in pair ``4f + K``, where K
accounts for the group delay of the branch filters and the matched filter:
the centre of frame f lies at carrier sample 8f + 3.5, and the two filters
delay it by (8T - 1)/2 + 6 samples, so

.. code-block:: none

   K = floor((3.5 + (8T - 1)/2 + 6) / 2) = 2T + 4

The symbol buffer slot of pair m therefore leaves at edge

.. code-block:: none

   out(m) = c0 + m + L - 4 - K - min over s of (4 d(s) - floor(s/2))

which the reference model uses for every slot, and the pad is

.. code-block:: none

   pad = L - P - F - min over s of (4 d(s) - floor(s/2))

P counts the pipeline cycles from a frame's first read address to the
symbol-buffer write of the last pair of that frame. F is the fixed count
outside P: the input register, the one-frame read lag, the output register
and the group delay K. ``rtl/symbol_buffer.sv`` holds P + F as one
constant, and the latency table below gives it term by term.

The pad is limited to 4 ... 2040. A value outside is clamped and sets the
``PAD_CLAMP`` status bit; the latency is then wrong by the clamped amount.

Blanking
--------

A write to ``LATENCY`` or to any offset moves the read pointer and the
data behind it, so ``sym_valid`` is held low until every slot read was
written after the change settled. The window runs for ``pad + P + F``
cycles, counted from the cycle in which the write reaches the symbol
buffer, with the new pad.

After a core reset the buffer holds slots that were never written. The
write pointer starts at the reset release and every cycle writes a slot,
so ``sym_valid`` is held low for the first ``pad + 8`` cycles, which
covers every slot read before it was written. The first real symbol leaves
later than that for every offset setting, because the deskew buffer waits
at least one frame and the pipeline is longer than 8 cycles.

While the deskew output is invalid, every slot written is empty, so the
return of valid deskew frames needs no window of its own. While
``sym_valid`` is low, ``sym_data`` is ``16'h0080``.

Other configuration writes take effect at the next frame or symbol
boundary without blanking.

Carrier range and the timing clamp
==================================

The symbol bus carries at most one symbol per cycle, so a carrier faster
than 82.5 Msymbol/s cannot pass. A loop whose nominal rate sat exactly on
that ceiling could never move its strobes earlier, so the supported range
ends at 0.999 symbol per cycle (82.42 Msymbol/s). The 0.1% left over
covers oscillator and Doppler error and the loop's proportional swing. The
fixed matched filter is designed for two samples per symbol, and
``TR_PERIOD`` reaches 0.0625 sample of excess, so the block supports
carriers from 0.97 to 0.999 symbol per cycle. At 0.999 an empty slot
appears once in every thousand cycles.

The clamp at one symbol per cycle is a guard. A carrier above the ceiling
drives the period word onto it, sets ``TR_CLAMP`` and loses symbols. With
the anti-windup rule above, the integrator unwinds as soon as the error
turns, for example after the nominal word is corrected in mid-traffic.

Latency budget
==============

The logic between the two buffers is counted from a frame's first read
address to the symbol-buffer write of the last pair of that frame. The
specification allows 40 cycles.

============================================================= ======== =======
Term                                                          Plan     RTL
============================================================= ======== =======
deskew: SRAM access, reads over three phases, capture          6        5
synthesis bank: inverse DFT and branch filters                 12       6
synthesis bank: commutator, the frame's last pair              (in 12)  3
timing recovery: matched filter, interpolator, detector        12       10
carrier recovery: derotator, quantizer                         6        4
symbol buffer write register                                   1        1
total P                                                        37       29
============================================================= ======== =======

The deskew buffer takes one cycle less than planned because the address of
the first read is registered in the frame's phase 1, so its access overlaps
the second read. The synthesis bank shares one constant tree between the
branches p and 7 - p, which the symmetric prototype allows, and needs only
six cycles from the assembled frame to its first pair. The carrier recovery
takes four cycles for a slot, although its loop is six cycles long, because
the loop runs beside the data path from the derotator output.

F holds the cycles outside P. With all offsets at zero the last sample of
input frame f - 1 (subchannels 6 and 7, phase 3) is captured two cycles
before the first read address of output frame f. The output register adds
one cycle after the pad, and the symbol centred on the frame is pair
4f + K, K - 3 pairs after the frame's last pair 4f + 3. The formula's
minimum counts from phase 0, which adds the spread of 3:

.. code-block:: none

   F = 2 + 1 + (K - 3) + 3 = K + 3

With four taps a branch (see Size) K is 12, F is 15 and P + F is 44, so the
pad is ``L - 44 - min over s of (4 d(s) - floor(s/2))``, and the smallest
total latency with all offsets at zero is 4 + 44 - 3 = 45 cycles.
``BRANCH_TAPS`` moves K, and with it F, by two cycles a tap.

The loops have their own budgets, which are part of the function and are
met exactly:

=================================== =========== ========
Loop                                Budget      Design
=================================== =========== ========
timing (mu register to period word) 8           7
carrier (derotator input to phase)  7           6
timing NCO position                 1           1
carrier NCO phase                   1           1
=================================== =========== ========

Floorplan
=========

The outline is a 2:1 rectangle with the long axis west to east, sized for
46% utilization, defined as synthesized standard-cell area over the core
area less the macro footprints. The six macros cover

.. code-block:: none

   4 x 479.78 x 397.50 + 2 x 683.10 x 416.54 = 1,331,930 um2

so with a synthesized cell area A the core is about ``1.332 mm2 + A / 0.46``.
The first synthesis sets A, and the outline is fixed at RTL freeze.

.. code-block:: none

   north  | ram2  ram3 |   reg pins, reg_bridge,   | symbuf ram1 |
          |            |   cfg_regs                |             |
   west   |  deskew    |   synth_bank,             | symbol_buf  |  east
   pins > |  band      |   timing_recovery,        | band        | > pins
          |            |   carrier_recovery        |             |
   south  | ram0  ram1 |                           | symbuf ram0 |

The deskew macros line the north and south edges at the west end and the
symbol macros at the east end, flush with the core edge and 60 um apart.
Each turns its port 0 pin edge toward the centre band, and its address
side toward the logic:

=================== ================================== =========== ==================
Instance            Macro                              Orientation Place
=================== ================================== =========== ==================
``u_deskew/ram0``   sky130_sram_1kbyte_1rw1r_32x256_8  R180        south edge, west
``u_deskew/ram1``   sky130_sram_1kbyte_1rw1r_32x256_8  R180        south edge, west
``u_deskew/ram2``   sky130_sram_1kbyte_1rw1r_32x256_8  MY          north edge, west
``u_deskew/ram3``   sky130_sram_1kbyte_1rw1r_32x256_8  MY          north edge, west
``u_symbuf/ram0``   sky130_sram_2kbyte_1rw1r_32x512_8  MX          south edge, east
``u_symbuf/ram1``   sky130_sram_2kbyte_1rw1r_32x512_8  R0          north edge, east
=================== ================================== =========== ==================

Only port 0 of each macro is used. Port 1 stays deselected (``csb1``
high) and takes port 0's clock, because a clock pin tied low would leave
that port's input registers unclocked in timing.

Macros get a 10 um halo, and soft blockages keep the mouths of the
channels between macros free of logic, because global routing overflows
there when the placer fills them. The units are shared out by free area so
that no region starts above about 50% density: the west band takes the
deskew logic, the inverse DFT and most of the branch filters, the middle
section the rest of the synthesis bank, the timing recovery and the
register block, and the east band the carrier recovery and the symbol
buffer logic. These are soft regions, and the floorplan check reports each
one's density.

Pins sit by edge: the sample bus, ``clk_core`` and ``rst_core_n`` on the
west edge, the symbol bus on the east edge, and the register port,
``clk_reg``, ``rst_reg_n`` and the scan ports on the north edge of the
middle section, the only stretch of that edge that no macro covers. The
west and east port registers sit within 50 um of their pins.

Clocking
========

=========== ================== ========= ======= ========
Clock       Port               Period    Edge    Mode
=========== ================== ========= ======= ========
clk_core    clk_core           12.121 ns west    func
clk_reg     clk_reg            40 ns     north   func
clk_scan    clk_core, clk_reg  50 ns             shift
=========== ================== ========= ======= ========

Clock uncertainty is 0.36 ns for setup and 0.05 ns for hold. clk_core and
clk_reg are asynchronous. Their crossings are bounded with
``set_max_delay -ignore_clock_latency`` of 12 ns and ``set_false_path
-hold``, never with clock groups. In shift mode the tester drives the
20 MHz scan clock into both clock pins, so one clock is defined on both
ports.

clk_core is built as a multi-tap tree: a scripted trunk of inverters from
the west pin along the centre band to the middle of the die, split into
west and east halves, with an inverter tap at the centre of every four of
32 sink clusters of equal weight, and a two-level tree under each gate.
The trunk runs on met3 and met4 at double spacing. Every clock gate sits
at the root of a local tree, directly under its tap, and every ungated
group under a tap passes through a matching always-enabled gate, so every
sink sees exactly one gate delay. The budget at ss is 1.9 ns to the tap
outputs and 1.4 ns below them (the gate about 0.35 ns, each local level
about 0.5 ns), 3.3 ns in all, which leaves 0.2 ns under the 3.5 ns
insertion limit for the ECO. The first plan gave 1.5 ns to the taps and
1.5 ns below; no tree met that split (1.7 to 2.7 ns to the taps over four
runs), because a tap at the east end is reached from the west pin
through about 2,000 um of trunk and four inverters, which take 1.6 to
1.9 ns at ss, while the levels below the taps can be fewer. Skew among
unscheduled sinks is planned at 0.3 ns against the 0.6 ns limit. clk_reg
drives only the register port logic and gets a plain tree.

The first plan had about eight taps. With eight taps over 16 clusters,
trees of 600 flops next to trees of 100 put the skew at 0.7 ns at ss, and
trees from the tree builder, one to four levels deep by size and balanced
with buffers ahead of the shallow ones, reached 4.04 ns of insertion and
0.73 ns of skew at ss. Every gate therefore has the same two levels, so
that trees differ in load and not in depth, and the ungated flops are
split into trees of about 150, so that no root drives more than eight
leaves.
``doc/clock_schedule.rst`` describes the tree as built.

The six SRAM clock pins are the only scheduled sinks. They arrive one tree
level (0.40 ns at ss) before the mean flop arrival, which keeps hold at the
macro inputs clear against the typical-only macro model. The address and
write-data paths pay for it out of a full cycle. ``doc/clock_schedule.rst``
gives the planned offsets per corner and their reasons.

RTL freeze
==========

The RTL is frozen as of commit 0713b10, the last change under ``rtl/``.
The first full pass to GDS called for no RTL change: its misses are in
the tree, the constraints and the layout, and the review's cases and the
testbench pass. From here an RTL change needs a reason from a report, a
review or a failing test.

At 46% utilization of the synthesized cell area the floorplan gives a die
of 2208.90 x 1104.45 um (2,439,620 um2) with the core at (10.12, 10.88) to
(2198.34, 1093.44), 398 rows. That outline is now held as a goal, and the sign-off
configuration bounds the die's width and height by it.

Budgets
=======

=========================================== =========================================== ==============================
Item                                        Derivation                                  Budget
=========================================== =========================================== ==============================
logic per stage at ss                       12.121 - 0.36 uncertainty - 0.5 scan-flop   9.7 ns, about 8 full-adder
                                            setup - 0.4 skew and clock OCV, with        delays
                                            clock-to-output and 5% derate
SRAM read path                              half a cycle (6.06 ns) less the typical     capture register at the pins,
                                            access time with 10% derate                 SRAM clock 0.5 ns early
input ports                                 12.121 - 4.8 - 0.36                         6.9 ns to the first register
output ports                                12.121 - 5.5 - 0.36                         6.2 ns from the last register
register port                               40 - 18 - 0.36                              21.6 ns each way
placed timing at ss                         within 5% of the period                     WNS no worse than -0.6 ns
clock insertion                             1.5 trunk + 1.5 local + 0.5 margin          at most 3.5 ns
skew among unscheduled sinks                                                            0.6 ns (plan 0.3 ns)
hold buffers                                                                            under 8% of cell area
static IR drop                              about 100 mW fed at the west and east       2.5% per rail (estimate 1.5%)
                                            met5 strap ends, SRAMs at 10 mW each
                                            (an estimate)
=========================================== =========================================== ==============================

Power
=====

Rails are on met1. Vertical met4 straps cover the logic, and horizontal
met5 straps cross the whole die including the macros. Each macro's met4
supply pins join the met5 straps through a macro grid. The block's supply
pins are the met5 strap ends on the west and east edges, and the IR
analysis feeds the grid only there. With the macros at the two ends next
to the feeds and about 100 mW in total, the estimated drop is about 1.5%.
Each SRAM is taken at 10 mW, which is an estimate.

Size
====

The first syntheses of the whole design, with the flow's delay-driven
mapping at ss, gave these counts for each ``BRANCH_TAPS`` (run record
``runs/synth-branch-taps.rst``):

=========== ======== ==========================
Taps        Cells    Cell area (um2)
=========== ======== ==========================
4           81,342   about 490,000
5           82,881
6           84,390
7           87,065
8           89,204
=========== ======== ==========================

Each tap costs about 2,000 cells, close to the plan's 1,800, but the timing
recovery is about four times its planned 12,500 cells, so no tap count
comes near the planned 37,000. ``BRANCH_TAPS`` is set to 4, the count
nearest the plan. The prototype filter ``hq`` then has 32 taps.

Those counts came from a mapping for delay of the whole block. Only the
Gardner detector needed it at first, and with the other units mapped for
area the synthesized block had 64,579 cells and 417,800 um2 at
``BRANCH_TAPS = 4`` (``runs/synth-area.rst``). On routed wires the matched
filter's group adder missed by 0.86 ns, so it is mapped for delay too,
and the block has 65,066 cells. That is the size of the released design.
The 37,000 of the first estimate cannot be reached by the tap count, and the
design is neither padded nor cut to move toward it. The outline stays as
frozen, so the utilization of the synthesized cells falls from 46% to
40.3%.
