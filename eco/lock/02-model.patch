diff -ruN '--exclude=__pycache__' '--exclude=cases' a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 16:31:19.830880618 +0000
+++ b/model/README.rst	2026-12-22 16:31:19.841571047 +0000
@@ -48,6 +48,15 @@
 frames, and the two loops run as a Python loop over cycles, so a
 20,000-cycle case takes under a second.
 
+The carrier loop also runs the lock indicator, so the trace holds A, CR_LOCK,
+CR_OPEN, the count of falls and CR_UNLOCK for every cycle. ``LockIndicator``
+holds the magnitude M and the update flag U of each error for one cycle
+before they reach A, so an error reaches A one cycle after it reaches the
+loop filter, and a core reset clears both. ``run()`` takes
+mid-run writes of CTRL (CR_OPEN only), CR_FREQ, CR_GAIN, LOCK_THR and STATUS
+as ``(cycle, address, value)``, each held from the cycle that its access edge
+starts.
+
 A core reset clears every register of the datapath but not the deskew
 macros. ``run()`` therefore also takes ``memory``, the macro words left from
 before a reset, which ``reset_memory()`` builds from the deskew result of
@@ -138,8 +147,27 @@
                                 second carrier with a gap in frame 0 and a
                                 dropped pair in frame 1; all registers at their
                                 reset values (``TR_GAIN`` 0x00A2)
+``lock_loss``   8,000   2,979   ``CR_FREQ`` stepped to 0x0800 at input word 3,000,
+                                beyond the carrier loop's pull-in
+``open_loop``   6,000   2,981   carrier loop open from the start (``CTRL`` 0x0002)
+                                and closed at input word 3,000, carrier offset
+                                2e-4 turn per symbol
 =============== ======= ======= ==================================================
 
+Every case also has a lock trace, ``<case>_lock.mem``, with ``lock_lines``
+words. Line n is the cycle that ends with edge E0+n, as a STATUS read with that
+access edge sees it, and the trace runs on past the input with the sample bus
+idle: bit 0 CR_LOCK, bit 1 CR_OPEN, bits 15:4 the falls since the core reset,
+and bit 2 marks a line that the case cannot fix, because a write's edge or a
+reset is not known to the cycle. ``LOOP_LEAD`` in ``gen_cases.py`` is the RTL's
+count of 23 edges from c0 + t to carrier loop cycle t. The header comments give
+the first line with CR_LOCK and the number of falls.
+
+``lock_loss`` and ``open_loop`` make their write on an edge from E0+3,000 to
+E0+3,002, so their output words are listed only up to the first one that this
+edge can change. ``gen_cases.py`` refuses such a case when the count of falls
+depends on the edge, because CR_LOCK can toggle where A crosses LOCK_THR.
+
 The ``pause`` case is the only one with a register write in mid-run. The
 header gives the edges (``write_edge_first`` to ``write_edge_last``, from
 E0) on which the write must reach the core, so that frame 120 is the first
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/model/conch_model.py b/model/conch_model.py
--- a/model/conch_model.py	2026-12-22 16:31:19.831002597 +0000
+++ b/model/conch_model.py	2026-12-22 16:31:19.841233264 +0000
@@ -18,6 +18,20 @@
 EXCESS_MAX = ONE - 1
 THETA_MASK = (1 << 24) - 1
 
+# lock average A and its threshold
+AVERAGE_RESET = (1 << 18) - 1
+AVERAGE_SHIFT = 6
+LOCK_THR_RESET = 0x0A8
+FALLS_MAX = 4095
+
+# registers that recover() accepts in mid-run
+ADDR_CTRL = 0x01
+ADDR_STATUS = 0x02
+ADDR_CR_FREQ = 0x13
+ADDR_CR_GAIN = 0x14
+ADDR_LOCK_THR = 0x15
+CR_UNLOCK_BIT = 5
+
 TWIDDLE_RE = np.array([round(256 * np.cos(2 * np.pi * k / 8)) for k in range(8)], dtype=np.int64)
 TWIDDLE_IM = np.array([round(256 * np.sin(2 * np.pi * k / 8)) for k in range(8)], dtype=np.int64)
 
@@ -50,12 +64,13 @@
     cr_freq: int = 0
     cr_gain: int = 0x00A4
     ctrl: int = 0
+    lock_thr: int = LOCK_THR_RESET
 
     def writes(self):
         items = [(0x01, self.ctrl)]
         items += [(0x08 + s, offset) for s, offset in enumerate(self.offsets)]
         items += [(0x10, self.latency), (0x11, self.tr_period), (0x12, self.tr_gain),
-                  (0x13, self.cr_freq & 0xFFFF), (0x14, self.cr_gain)]
+                  (0x13, self.cr_freq & 0xFFFF), (0x14, self.cr_gain), (0x15, self.lock_thr & 0xFFF)]
         return items
 
     def working_offsets(self):
@@ -109,6 +124,15 @@
     return working
 
 
+def alignment(words):
+    """Index of the input word that the deskew buffer takes as frame 0, phase 0."""
+    for index, word in enumerate(words):
+        tag = (word >> 32) & 0x3F
+        if (word >> 38) & 1 and good_tags(tag) and (tag & 7) >> 1 == 0:
+            return index
+    raise ModelError("no frame alignment in the input")
+
+
 def deskew(words, offsets, frames, changes=(), memory=None):
     """Output frames 0 .. frames-1, with input past the last word taken as smp_valid low.
 
@@ -118,14 +142,7 @@
     holds the macro words from before a core reset (see reset_memory), and
     None starts from macros that hold nothing readable.
     """
-    aligned = None
-    for index, word in enumerate(words):
-        tag = (word >> 32) & 0x3F
-        if (word >> 38) & 1 and good_tags(tag) and (tag & 7) >> 1 == 0:
-            aligned = index
-            break
-    if aligned is None:
-        raise ModelError("no frame alignment in the input")
+    aligned = alignment(words)
 
     working = frame_offsets(offsets, changes, frames)
     valid = np.array([min(f, 255) >= 1 + max(working[f]) for f in range(frames)], dtype=bool)
@@ -254,13 +271,68 @@
     integrator: list = field(default_factory=list)
     carrier_integrator: list = field(default_factory=list)
     low: list = field(default_factory=list)
+    # carrier loop and lock indicator, per cycle as held in that cycle
+    error: list = field(default_factory=list)
+    error_valid: list = field(default_factory=list)
+    average: list = field(default_factory=list)
+    cr_lock: list = field(default_factory=list)
+    cr_open: list = field(default_factory=list)
+    falls: list = field(default_factory=list)      # falls in the cycles before, since the core reset
+    cr_unlock: list = field(default_factory=list)
 
     @property
     def clamp_cycles(self):
         return sum(self.low)
 
 
-def recover(basis_i, basis_q, pair_cycles, end_cycle, regs):
+@dataclass
+class LockIndicator:
+    """Lock average A with its magnitude and update registers M and U, CR_LOCK, the fall detector
+    and CR_UNLOCK, one step a cycle. The defaults are the state after a core reset."""
+    average: int = AVERAGE_RESET
+    magnitude: int = 0
+    update: bool = False
+    lock_prev: bool = False
+    cr_unlock: bool = False
+    falls: int = 0
+
+    def locked(self, lock_thr, cr_open):
+        return (self.average >> AVERAGE_SHIFT) < lock_thr and not cr_open
+
+    def step(self, error, error_valid, lock_thr, cr_open, clear):
+        """Registers of the next cycle from this one. clear is a W1C of CR_UNLOCK on the next edge."""
+        lock = self.locked(lock_thr, cr_open)
+        fall = self.lock_prev and not lock and not cr_open
+        if self.update:
+            self.average = self.average - (self.average >> AVERAGE_SHIFT) + self.magnitude
+            if not 0 <= self.average <= AVERAGE_RESET:
+                raise ModelError(f"lock average {self.average} outside 18 bits")
+        self.magnitude = abs(error)
+        self.update = bool(error_valid) and not cr_open
+        self.lock_prev = lock
+        self.cr_unlock = (self.cr_unlock and not clear) or fall
+        self.falls = min(FALLS_MAX, self.falls + int(fall))
+
+
+def carrier_writes(writes, tr_open):
+    """Mid-run writes by the cycle whose step they act in, checked for registers the model follows.
+
+    A write made on edge t is held from cycle t on, so the carrier loop and
+    CR_LOCK use it in cycle t. A W1C of STATUS acts on the step into cycle t.
+    """
+    steps = {}
+    for cycle, address, value in writes:
+        if address == ADDR_STATUS:
+            cycle -= 1
+        elif address == ADDR_CTRL and (value & 1) != tr_open:
+            raise ModelError("a mid-run CTRL write must keep TR_OPEN")
+        elif address not in (ADDR_CTRL, ADDR_CR_FREQ, ADDR_CR_GAIN, ADDR_LOCK_THR):
+            raise ModelError(f"the model takes no mid-run write to {address:02X}")
+        steps.setdefault(cycle, []).append((address, value))
+    return steps
+
+
+def recover(basis_i, basis_q, pair_cycles, end_cycle, regs, writes=()):
     """Timing and carrier recovery, one cycle a step, giving the slot words from the first valid pair on.
 
     pair_cycles holds the cycle of each valid pair, and the basis terms are
@@ -268,6 +340,9 @@
     j + 1 arrives, because its basis terms need two samples of the next pair.
     After a pause it therefore takes the last pair before the pause only once
     the stream resumes, while the loop filters run on in every cycle.
+    writes lists (cycle, address, value) for CTRL.CR_OPEN, CR_FREQ, CR_GAIN,
+    LOCK_THR and STATUS written in mid-run, each on the edge that starts that
+    cycle.
     """
     tr_kp = regs.tr_gain & 0xF
     tr_ki = (regs.tr_gain >> 4) & 0xF
@@ -299,11 +374,40 @@
     error_valid = False
     c_prop = 0
     c_integ = 0
+    lock_thr = regs.lock_thr & 0xFFF
+    indicator = LockIndicator()
+
+    # writes before the first valid pair are in force from the start
+    steps = carrier_writes(writes, tr_open)
+    for cycle in sorted(steps):
+        if cycle >= pair_cycles[0]:
+            break
+        for address, value in steps.pop(cycle):
+            if address == ADDR_CTRL:
+                cr_open = (value >> 1) & 1
+            elif address == ADDR_CR_FREQ:
+                frequency = signed(value, 16) << 8
+            elif address == ADDR_CR_GAIN:
+                cr_kp, cr_ki = value & 0xF, (value >> 4) & 0xF
+            elif address == ADDR_LOCK_THR:
+                lock_thr = value & 0xFFF
 
     slots = []
     trace = Trace()
     step_at = {pair_cycles[j + 1] - 1: j for j in range(len(pair_cycles) - 1)}
     for m in range(pair_cycles[0], end_cycle):
+        clear = False
+        for address, value in steps.pop(m, ()):
+            if address == ADDR_CTRL:
+                cr_open = (value >> 1) & 1
+            elif address == ADDR_CR_FREQ:
+                frequency = signed(value, 16) << 8
+            elif address == ADDR_CR_GAIN:
+                cr_kp, cr_ki = value & 0xF, (value >> 4) & 0xF
+            elif address == ADDR_LOCK_THR:
+                lock_thr = value & 0xFFF
+            elif address == ADDR_STATUS:
+                clear = bool((value >> CR_UNLOCK_BIT) & 1)
         pair = step_at.get(m)
         strobe = pair is not None and p < TWO
         slot = EMPTY_SLOT
@@ -369,6 +473,17 @@
         next_theta = (theta + c_prop + (frequency + c_integ if strobe else 0)) & THETA_MASK
         index = theta >> 16
         cos_reg, sin_reg = cos_table[index], sin_table[index]
+
+        # lock indicator
+        trace.error.append(error)
+        trace.error_valid.append(error_valid)
+        trace.average.append(indicator.average)
+        trace.cr_lock.append(indicator.locked(lock_thr, cr_open))
+        trace.cr_open.append(bool(cr_open))
+        trace.falls.append(indicator.falls)
+        trace.cr_unlock.append(indicator.cr_unlock)
+        indicator.step(error, error_valid, lock_thr, cr_open, clear)
+
         theta = next_theta
         error, error_valid = next_error, z is not None
         c_prop, c_integ = next_c_prop, next_c_integ
@@ -393,14 +508,15 @@
     pair_cycles: list = field(default_factory=list)
 
 
-def run(words, regs, taps, frames, changes=(), memory=None):
+def run(words, regs, taps, frames, changes=(), memory=None, writes=()):
     """Run the chain over output frames 0 .. frames-1.
 
     changes lists (frame, offsets) for offsets written in mid-run, each in
     force from the first output frame that is read with it. Filters, loops
     and NCOs see only the valid frames, and the loop registers run on in the
     cycles between them. memory gives the deskew words kept through a core
-    reset, when words starts after one.
+    reset, when words starts after one. writes lists carrier register writes
+    in mid-run, as recover() takes them.
     """
     offsets = regs.working_offsets()
     desk = deskew(words, offsets, frames, changes, memory)
@@ -417,7 +533,7 @@
     end_pair = FRAME_CYCLES * frames - 2
     if first_pair >= end_pair:
         raise ModelError("no valid output frame")
-    slots, trace = recover(farrow_basis(u_i), farrow_basis(u_q), pair_cycles, end_pair, regs)
+    slots, trace = recover(farrow_basis(u_i), farrow_basis(u_q), pair_cycles, end_pair, regs, writes)
     slots = [EMPTY_SLOT] * first_pair + slots
     return Result(desk.aligned_word, first_pair, slots, trace, desk, v_i, v_q, u_i, u_q, pair_cycles)
 
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 16:31:19.831129274 +0000
+++ b/model/gen_cases.py	2026-12-22 16:31:19.841339653 +0000
@@ -25,6 +25,10 @@
 PIPELINE_FIXED = 44
 BRANCH_TAPS = 4
 
+# The carrier loop holds the registers of model cycle t in the clk_core cycle after edge
+# c0 + t + LOOP_LEAD, where c0 captured frame 0, phase 0. It is the RTL's count.
+LOOP_LEAD = 23
+
 CARRIER_LEVEL = 50
 ES_N0_DB = 15.0
 LATENCY = 0x0100
@@ -33,6 +37,16 @@
 RESET_TR_GAIN = 0x00A2
 
 PAD_RANGE = (4, 2040)
+
+# lock trace: bit 0 CR_LOCK, bit 1 CR_OPEN, bit 2 unsettled, bits 15:4 falls since the core reset
+LOCK_BIT = 1
+OPEN_BIT = 2
+UNSETTLED_BIT = 4
+FALLS_SHIFT = 4
+LOCK_TAIL = 64
+# clk_core edges over which the bench can land a mid-run carrier write
+WRITE_SPAN = 3
+
 CASE_DIR = Path(os.environ.get("CASE_DIR") or Path(__file__).resolve().parent.parent / "tests" / "cases")
 GENERATED = "generated by python3 model/gen_cases.py"
 
@@ -69,6 +83,9 @@
     restart_frames: int = 0
     restart_lead_in: tuple = ()
     restart_faults: tuple = ()
+    ctrl: int = 0
+    loop_write_at: int | None = None
+    loop_write: tuple | None = None
 
 
 # words ahead of alignment: phases before 0, a bad pair and an idle cycle
@@ -132,6 +149,10 @@
              " leave words from before the reset to be read", seed=49, frames=600, timing=0.12,
              tr_gain=RESET_TR_GAIN, lead_in=("idle",), reset_frame=597, restart_frames=500,
              restart_lead_in=("phase2", "phase3", "phase1"), restart_faults=((0, 2, "gap"), (1, 1, "swap"))),
+        Case("lock_loss", "CR_FREQ stepped by 0x0800 in mid-run, beyond the carrier loop's pull-in",
+             seed=60, frames=2000, timing=0.07, loop_write_at=3000, loop_write=(0x13, 0x0800)),
+        Case("open_loop", "carrier loop open from the start and closed in mid-run", seed=51, frames=1500,
+             timing=-0.03, frequency=2e-4, ctrl=0x0002, loop_write_at=3000, loop_write=(0x01, 0x0000)),
     ]
 
 
@@ -155,7 +176,8 @@
             apply_fault(words, len(lead) + 4 * frame + phase, kind)
 
     regs = conch_model.Registers(offsets=offsets, tr_period=period_word(case.period_rate),
-                                 tr_gain=case.tr_gain, cr_freq=case.cr_freq, cr_gain=case.cr_gain)
+                                 tr_gain=case.tr_gain, cr_freq=case.cr_freq, cr_gain=case.cr_gain,
+                                 ctrl=case.ctrl)
     spread = regs.arrival_spread()
     if case.latency is None:
         regs.latency = PAD_RANGE[0] + PIPELINE_FIXED + spread
@@ -223,7 +245,73 @@
     return stream, shift, after, header
 
 
-def write_case(case, stim, words, regs, result):
+def lock_word(trace, index):
+    return (LOCK_BIT * trace.cr_lock[index] | OPEN_BIT * trace.cr_open[index]
+            | min(trace.falls[index], conch_model.FALLS_MAX) << FALLS_SHIFT)
+
+
+def lock_trace(result, regs, aligned, lines):
+    """Lock words 0 .. lines-1 of a run whose frame 0, phase 0 is input word aligned.
+
+    Line n describes the cycle that ends with edge E0 + n, so it gives what a
+    STATUS read with that access edge returns. Before the carrier loop's first
+    step the indicator is in its reset state.
+    """
+    trace = result.trace
+    first = result.pair_cycles[0]
+    words = []
+    for n in range(lines):
+        index = n - 1 - aligned - LOOP_LEAD - first
+        if index < 0:
+            words.append(OPEN_BIT * ((regs.ctrl >> 1) & 1))
+        elif index < len(trace.cr_lock):
+            words.append(lock_word(trace, index))
+        else:
+            raise conch_model.ModelError(f"lock line {n} lies past the modelled cycles")
+    return words
+
+
+def merge_traces(traces):
+    """One trace for every edge that a write may land on, unsettled where they differ.
+
+    CR_LOCK can toggle for a few cycles where A crosses LOCK_THR, and a count of
+    falls that depends on the edge would leave every later line unsettled, so
+    such a case is refused.
+    """
+    if len({trace[-1] for trace in traces}) != 1:
+        raise conch_model.ModelError("the count of falls or the final lock state depends on the edge of the"
+                                     " mid-run write")
+    return [values[0] if len(set(values)) == 1 else values[0] | UNSETTLED_BIT for values in zip(*traces)]
+
+
+def loop_writes(case, aligned):
+    """Model writes for each edge from E0 + loop_write_at on that the bench may hit."""
+    if case.loop_write is None:
+        return [()]
+    address, value = case.loop_write
+    return [[(edge - aligned - LOOP_LEAD, address, value)]
+            for edge in range(case.loop_write_at, case.loop_write_at + WRITE_SPAN)]
+
+
+def trace_frames(frames, aligned, lines):
+    """Output frames that a run needs to cover lock lines 0 .. lines-1."""
+    return max(frames, (lines - aligned) // conch_model.FRAME_CYCLES + 8)
+
+
+def common_prefix(streams):
+    length = min(len(stream) for stream in streams)
+    for index in range(length):
+        if any(stream[index] != streams[0][index] for stream in streams):
+            return index
+    return length
+
+
+def write_case(case, stim, words, regs, results, lock_lines):
+    """Writes the case files from the runs for each possible write edge, the first one for any list.
+
+    lock_lines(count) gives the lock trace words 0 .. count-1.
+    """
+    result = results[0]
     aligned = result.aligned_word
     out_first = aligned + regs.slot_edge(0, BRANCH_TAPS)
     slots = result.slots
@@ -234,6 +322,14 @@
     if case.rewrite_at is not None:
         slots = slots[:case.rewrite_at - out_first]
         stream = slots
+    if case.loop_write is not None:
+        slots = slots[:common_prefix([run.slots for run in results])]
+        stream = slots
+        address, value = case.loop_write
+        write_lines = [f"write_edge_first {case.loop_write_at}",
+                       f"write_edge_last {case.loop_write_at + WRITE_SPAN - 1}",
+                       f"write_address {address:02X}",
+                       f"write_value {value:04X}"]
     if case.write_frame is not None:
         stream, shift, final, write_lines = written_stream(case, regs, slots, aligned)
 
@@ -290,6 +386,15 @@
                      " and output words either_first to either_last may also be empty")
         lines.append(f"# offsets {tuple(final.working_offsets())} after the write, pad"
                      f" {final.latency - PIPELINE_FIXED - final.arrival_spread()}")
+    if case.loop_write is not None:
+        lines.append("# write_value goes to write_address on a clk_core edge from E0+write_edge_first to"
+                     " E0+write_edge_last, output words are listed up to the first that this edge can"
+                     " change, and lock lines that it can change are unsettled")
+    count = max(len(words), out_first + len(stream)) + LOCK_TAIL
+    lock = lock_lines(count)
+    if case.rewrite_at is not None:
+        lock = lock[:case.rewrite_at + 1] + [word | UNSETTLED_BIT for word in lock[case.rewrite_at + 1:]]
+    lines += lock_comments(lock)
     lines.append(f"cycles_in {len(words)}")
     lines.append(f"cycles_out {len(stream)}")
     lines.append(f"out_first {out_first}")
@@ -303,18 +408,32 @@
         lines.append(f"rewrite_at {case.rewrite_at}")
         lines.append(f"rewrite_value {case.rewrite_value:04X}")
     lines += write_lines
+    lines.append(f"lock_lines {len(lock)}")
     lines.append("end")
-    write_files(case.name, lines, words, stream)
+    write_files(case.name, lines, words, stream, lock)
     return len(stream)
 
 
-def write_files(name, lines, words, stream):
+def lock_comments(lock):
+    first = next((str(n) for n, word in enumerate(lock) if word & LOCK_BIT), "never")
+    falls = lock[-1] >> FALLS_SHIFT
+    unsettled = sum(1 for word in lock if word & UNSETTLED_BIT)
+    return ["# lock trace <case>_lock.mem, lock_lines words: line n holds the cycle that ends with edge E0+n,"
+            " as a STATUS read with that access edge sees it, with the sample bus idle from cycles_in on."
+            " Bit 0 CR_LOCK, bit 1 CR_OPEN, bit 2 unsettled (the case cannot fix the line),"
+            " bits 15:4 falls of CR_LOCK in the earlier cycles since the core reset",
+            f"# CR_LOCK first at line {first}, {falls} falls, {unsettled} unsettled lines"]
+
+
+def write_files(name, lines, words, stream, lock):
     CASE_DIR.mkdir(parents=True, exist_ok=True)
     (CASE_DIR / f"{name}.hdr").write_text("\n".join(lines) + "\n")
     (CASE_DIR / f"{name}_in.mem").write_text(
         f"// {GENERATED}\n" + "".join(f"{word:010x}\n" for word in words))
     (CASE_DIR / f"{name}_out.mem").write_text(
         f"// {GENERATED}\n" + "".join(f"{slot:05x}\n" for slot in stream))
+    (CASE_DIR / f"{name}_lock.mem").write_text(
+        f"// {GENERATED}\n" + "".join(f"{word:04x}\n" for word in lock))
 
 
 # Core reset timing in clk_core edges. The reset is held long enough for the rest of the first
@@ -413,6 +532,14 @@
     if desk.gaps:
         lines.append("# idle cycles (GAP) after the reset at input words "
                      + " ".join(str(restart + index) for index in desk.gaps))
+    # lock trace: the first carrier up to the reset edge, the reset state, then the second carrier
+    count = max(len(words), out_first + len(stream)) + LOCK_TAIL
+    second = restart + after.aligned_word
+    longer = conch_model.run(after_words, regs, BRANCH_TAPS,
+                             trace_frames(after_frames, second - restart, count - restart), memory=memory)
+    lock = (lock_trace(before, regs, aligned, cut + 1) + [UNSETTLED_BIT]
+            + lock_trace(longer, regs, second, count)[cut + 2:])
+    lines += lock_comments(lock)
     lines.append(f"cycles_in {len(words)}")
     lines.append(f"cycles_out {len(stream)}")
     lines.append(f"out_first {out_first}")
@@ -424,8 +551,9 @@
     lines.append(f"branch_taps {BRANCH_TAPS}")
     lines.append(f"core_reset_edge {cut}")
     lines.append(f"core_release_edge {release}")
+    lines.append(f"lock_lines {len(lock)}")
     lines.append("end")
-    write_files(case.name, lines, words, stream)
+    write_files(case.name, lines, words, stream, lock)
     return words, stream, before, after
 
 
@@ -445,13 +573,25 @@
         stim, words, regs = build(case)
         frames = (len(words) - len(case.lead_in)) // 4 + min(regs.working_offsets())
         changes = [] if case.write_frame is None else [(case.write_frame, case.write_offsets)]
-        result = conch_model.run(words, regs, BRANCH_TAPS, frames, changes)
-        count = write_case(case, stim, words, regs, result)
+        aligned = conch_model.alignment(words)
+        candidates = loop_writes(case, aligned)
+        results = [conch_model.run(words, regs, BRANCH_TAPS, frames, changes, writes=writes)
+                   for writes in candidates]
+        result = results[0]
+
+        # the trace runs on past the input with the sample bus idle
+        def lock_lines(count):
+            longer = trace_frames(frames, aligned, count)
+            return merge_traces([lock_trace(conch_model.run(words, regs, BRANCH_TAPS, longer, changes,
+                                                            writes=writes), regs, aligned, count)
+                                 for writes in candidates])
+
+        count = write_case(case, stim, words, regs, results, lock_lines)
         elapsed = time.time() - start
         symbols = sum(slot >> 16 for slot in result.slots[:count])
         clamp = sum(result.trace.low[:max(0, count - result.first_pair)])
-        # the source no longer describes the symbols once an offset has moved
-        if stim is None or changes:
+        # the source no longer describes the symbols once an offset or the loop has moved
+        if stim is None or changes or case.loop_write is not None:
             peak = 128 if stim is None else stim.peak
             print(f"{case.name:12} {len(words):6} {count:6} {symbols:7} {clamp:5} "
                   f"{peak:4} {'-':>8} {'-':>7} {'-':>6} {'-':>5} {'-':>5} {elapsed:7.2f}")
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-22 16:31:19.831258046 +0000
+++ b/model/selftest.py	2026-12-22 16:31:19.841410817 +0000
@@ -263,8 +263,115 @@
            "closed loops ignored a pause")
 
 
+def check_lock_average():
+    # reset state reads unlocked for every threshold, and its M and U add nothing to A
+    for threshold in range(4096):
+        expect(not conch_model.LockIndicator().locked(threshold, False), f"CR_LOCK at reset with LOCK_THR {threshold}")
+    indicator = conch_model.LockIndicator()
+    indicator.step(2048, True, 0, False, False)
+    expect(indicator.average == conch_model.AVERAGE_RESET, "the first cycle after a reset moved A")
+
+    # the largest error from the largest average stays inside 18 bits, and A >> 6 settles on |Ec|
+    for error in (0, 1, 83, 256, 2048):
+        for start in (0, conch_model.AVERAGE_RESET):
+            indicator = conch_model.LockIndicator(average=start)
+            for _ in range(3000):
+                indicator.step(error, True, 0, False, False)
+                expect(0 <= indicator.average <= conch_model.AVERAGE_RESET, f"A {indicator.average} outside 18 bits")
+            expect(indicator.average >> conch_model.AVERAGE_SHIFT == error,
+                   f"A settles at {indicator.average} for |Ec| {error}")
+    top = conch_model.AVERAGE_RESET
+    expect(top - (top >> 6) + 2048 < top, "the largest update does not stay below the reset value")
+    expect((1 << 17) - 1 < 64 * 2048, "17 bits would hold the settled average of the largest error")
+
+    # each error enters A one cycle after it is taken, and only if taken with the loop closed
+    indicator = conch_model.LockIndicator(average=5000)
+    indicator.step(-300, True, 100, False, False)
+    expect(indicator.average == 5000, "an error entered A in the cycle that took it")
+    indicator.step(700, True, 100, True, False)
+    expect(indicator.average == 5000 - 78 + 300, "update of A from a negative error, one cycle later")
+    indicator.step(500, True, 100, False, False)
+    expect(indicator.average == 5222, "an error taken with the loop open entered A")
+    indicator.step(900, False, 100, False, False)
+    expect(indicator.average == 5222 - 81 + 500, "the first error after closing the loop")
+    indicator.step(0, True, 100, False, False)
+    expect(indicator.average == 5641, "an error without its valid bit entered A")
+
+
+def check_lock_rules():
+    # locked at 80 against a threshold of 100
+    indicator = conch_model.LockIndicator(average=80 << 6)
+    indicator.step(80, True, 100, False, False)
+    expect(indicator.lock_prev and not indicator.cr_unlock, "no lock below the threshold")
+
+    # opening the loop drops CR_LOCK without a fall, and closing it again relocks at once
+    indicator.step(80, True, 100, True, False)
+    expect(not indicator.lock_prev and not indicator.cr_unlock and indicator.falls == 0, "opening made a fall")
+    expect(indicator.locked(100, False), "closing the loop did not relock from the held average")
+    indicator.step(80, True, 100, False, False)
+
+    # a lower threshold makes a fall, which sets CR_UNLOCK even under a clear in the same cycle
+    indicator.step(80, True, 50, False, True)
+    expect(indicator.cr_unlock and indicator.falls == 1, "a fall under a W1C did not win")
+    indicator.step(80, True, 50, False, True)
+    expect(not indicator.cr_unlock and indicator.falls == 1, "W1C did not clear CR_UNLOCK")
+
+    # the fall count saturates
+    indicator = conch_model.LockIndicator(falls=conch_model.FALLS_MAX, lock_prev=True)
+    indicator.step(0, False, 0, False, False)
+    expect(indicator.falls == conch_model.FALLS_MAX, "fall count wrapped")
+
+
+def first_change(trace, index):
+    """First cycle from index on in which A moves in the next cycle after a valid error."""
+    while not (trace.error_valid[index - 1] and trace.average[index + 1] != trace.average[index]):
+        index += 1
+    return index
+
+
+def check_lock_carrier():
+    rng = np.random.default_rng(9)
+    frames = 700
+    offsets = (0,) * 8
+    stim = source.stimulus(rng, frames, TAPS, 0.999, gen_cases.CARRIER_LEVEL, timing=0.05,
+                           frequency=5e-5, es_n0_db=15)
+    words = stim.words(offsets, frames)
+    regs = registers(offsets)
+    locked = conch_model.run(words, regs, TAPS, frames)
+    trace = locked.trace
+
+    # a write of the value in force changes nothing, a step moves slots only from two cycles on
+    index = first_change(trace, 1500)
+    cycle = locked.pair_cycles[0] + index
+    same = conch_model.run(words, regs, TAPS, frames, writes=[(cycle, 0x13, 0)])
+    expect(same.slots == locked.slots and same.trace.average == trace.average, "a write of the same CR_FREQ")
+    stepped = conch_model.run(words, regs, TAPS, frames, writes=[(cycle, 0x13, 0x0800)])
+    changed = next(m for m, (a, b) in enumerate(zip(stepped.slots, locked.slots)) if a != b)
+    expect(changed >= cycle + 2, f"CR_FREQ written in cycle {cycle} changed the slot of cycle {changed}")
+    falls = stepped.trace.falls[-1]
+    expect(falls >= 1 and stepped.trace.cr_unlock[-1], f"{falls} falls after a step beyond the pull-in")
+
+    # opening the loop: the error taken in the cycle before the write's edge still enters A, then A holds
+    opened = conch_model.run(words, regs, TAPS, frames, writes=[(cycle, 0x01, 0x0002)])
+    averages = opened.trace.average
+    expect(averages[:index + 2] == trace.average[:index + 2], "the access cycle's error did not enter A")
+    expect(len(set(averages[index + 1:])) == 1, "A moved with the loop open")
+    expect(not any(opened.trace.cr_lock[index:]) and opened.trace.falls[-1] == trace.falls[index],
+           "opening the loop left CR_LOCK or made a fall")
+
+    # closing it again: CR_LOCK from the edge on, and the first error one cycle after it is taken
+    closing = first_change(trace, index + 300)
+    closed = conch_model.run(words, regs, TAPS, frames,
+                             writes=[(cycle, 0x01, 0x0002), (locked.pair_cycles[0] + closing, 0x01, 0x0000)])
+    averages = closed.trace.average
+    expect(closed.trace.cr_lock[closing] and not closed.trace.cr_lock[closing - 1], "CR_LOCK after closing the loop")
+    expect(averages[closing + 1] == averages[index + 1] != averages[closing + 2],
+           "A after closing the loop")
+
+
 CHECKS = [check_inverse_dft, check_branch_impulse, check_symbols, check_constant_latency,
-          check_stale_words, check_reset_memory, check_clamp, check_pause_frames, check_pause_open_loops]
+          check_stale_words, check_reset_memory, check_clamp, check_pause_frames, check_pause_open_loops,
+          check_lock_average, check_lock_rules, check_lock_carrier]
 
 
 def main():
