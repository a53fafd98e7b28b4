diff -ruN '--exclude=__pycache__' '--exclude=cases' a/design.json b/design.json
--- a/design.json	2026-12-23 00:30:36.658946063 +0000
+++ b/design.json	2026-12-23 00:30:36.665063045 +0000
@@ -39,11 +39,11 @@
     "seconds": null,
     "plusargs": [
       "+test=workload",
-      "+test=deskew_a",
-      "+test=deskew_b",
-      "+test=deskew_c",
+      "+test=deskew_a +also=half_level",
+      "+test=deskew_b +also=open_loop",
+      "+test=deskew_c +also=lock_loss",
       "+test=deskew_r +also=reset_stale",
-      "+test=min_latency",
+      "+test=min_latency +also=unlock_set",
       "+test=late_start",
       "+test=ceiling",
       "+test=rate_step +also=pause",
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/tb/conch_demod_tb.sv b/tb/conch_demod_tb.sv
--- a/tb/conch_demod_tb.sv	2026-12-23 00:30:36.655604616 +0000
+++ b/tb/conch_demod_tb.sv	2026-12-23 00:30:36.661745092 +0000
@@ -1,5 +1,9 @@
 `timescale 1ns/1ps
 
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 // Top-level testbench of conch_demod
 module conch_demod_tb;
 
@@ -22,24 +26,28 @@
   localparam logic [7:0] ADDR_TR_GAIN = 8'h12;
   localparam logic [7:0] ADDR_CR_FREQ = 8'h13;
   localparam logic [7:0] ADDR_CR_GAIN = 8'h14;
+  localparam logic [7:0] ADDR_LOCK_THR = 8'h15;
   localparam logic [7:0] ADDR_TR_WORD = 8'h18;
   localparam logic [7:0] ADDR_CR_INTEG = 8'h19;
   localparam logic [7:0] ADDR_PAD = 8'h1A;
-  localparam logic [15:0] ID_VALUE = 16'hCD01;
+  localparam logic [15:0] ID_VALUE = 16'hCD02;
+  localparam logic [15:0] LOCK_THR_RESET = 16'h00A8;
 
   localparam int BAD_TAG = 0;
   localparam int GAP = 1;
   localparam int OFFSET_CLAMP = 2;
   localparam int PAD_CLAMP = 3;
   localparam int TR_CLAMP = 4;
+  localparam int CR_UNLOCK = 5;
   localparam int ALIGNED = 8;
   localparam int READY = 9;
   localparam int BLANKING = 10;
+  localparam int CR_LOCK = 11;
 
-  localparam int RW_COUNT = 14;
+  localparam int RW_COUNT = 15;
   localparam logic [7:0] RW_ADDRESSES [RW_COUNT] = '{
     8'h01, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F,
-    8'h10, 8'h11, 8'h12, 8'h13, 8'h14
+    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15
   };
 
   // clocks
@@ -181,6 +189,21 @@
   int header_extra [string];
   logic [38:0] case_in [MAX_WORDS];
   logic [16:0] case_out [MAX_WORDS];
+  // lock trace: bit 0 CR_LOCK, bit 1 CR_OPEN, bit 2 unsettled, bits 15:4 falls since the core reset
+  int lock_lines = 0;
+  logic [15:0] case_lock [MAX_WORDS];
+
+  // reads checked against the lock trace, per case
+  int lock_floor = 0;
+  int lock_trace_set = 0;
+  int lock_settled_end = 0;
+  int lock_checked = 0;
+  int lock_checked_set = 0;
+  int lock_checked_open = 0;
+  int unlock_checked_set = 0;
+  int unlock_checked_clear = 0;
+  // falls counted up to the last clear of CR_UNLOCK, -1 while unknown
+  int unlock_base = 0;
 
   task automatic load_case(input string name);
     int file;
@@ -201,9 +224,9 @@
     reg_line_count = 0;
     header_extra.delete();
 
-    file = $fopen({"tests/cases/", name, ".hdr"}, "r");
+    file = $fopen({`CASE_DIR, name, ".hdr"}, "r");
     if (file == 0) begin
-      fail($sformatf("cannot open tests/cases/%s.hdr", name));
+      fail($sformatf("cannot open %s%s.hdr", `CASE_DIR, name));
       finish_bench();
     end
     while (!$feof(file)) begin
@@ -257,10 +280,17 @@
       fail($sformatf("%s.hdr: cycles_in %0d or cycles_out %0d out of range", name, case_cycles_in, case_cycles_out));
       finish_bench();
     end
-    $readmemh({"tests/cases/", name, "_in.mem"}, case_in, 0, case_cycles_in - 1);
-    $readmemh({"tests/cases/", name, "_out.mem"}, case_out, 0, case_cycles_out - 1);
-    note($sformatf("case %s: %0d words in, %0d words out from edge E0+%0d, %0d register writes",
-                   name, case_cycles_in, case_cycles_out, case_out_first, reg_line_count));
+    $readmemh({`CASE_DIR, name, "_in.mem"}, case_in, 0, case_cycles_in - 1);
+    $readmemh({`CASE_DIR, name, "_out.mem"}, case_out, 0, case_cycles_out - 1);
+
+    lock_lines = header_extra.exists("lock_lines") ? header_extra["lock_lines"] : 0;
+    if (lock_lines <= 0 || lock_lines > MAX_WORDS) begin
+      fail($sformatf("%s.hdr: lock_lines %0d out of range", name, lock_lines));
+      finish_bench();
+    end
+    $readmemh({`CASE_DIR, name, "_lock.mem"}, case_lock, 0, lock_lines - 1);
+    note($sformatf("case %s: %0d words in, %0d words out from edge E0+%0d, %0d register writes, %0d lock lines",
+                   name, case_cycles_in, case_cycles_out, case_out_first, reg_line_count, lock_lines));
   endtask
 
   // sample bus driver, changes inputs on the falling edge only
@@ -580,6 +610,7 @@
       ADDR_TR_PERIOD: return 16'h0833;
       ADDR_TR_GAIN: return 16'h00A2;
       ADDR_CR_GAIN: return 16'h00A4;
+      ADDR_LOCK_THR: return LOCK_THR_RESET;
       default: return 16'h0000;
     endcase
   endfunction
@@ -589,7 +620,7 @@
       return (data[7:0] > 8'd250) ? 16'd250 : {8'h00, data[7:0]};
     case (address)
       ADDR_CTRL: return data & 16'h0003;
-      ADDR_LATENCY: return data & 16'h0FFF;
+      ADDR_LATENCY, ADDR_LOCK_THR: return data & 16'h0FFF;
       ADDR_TR_GAIN, ADDR_CR_GAIN: return data & 16'h00FF;
       default: return data;
     endcase
@@ -677,15 +708,24 @@
       fail($sformatf("%s: STATUS %04h, bit %0d should be %0d", context_text, status, bit_index, expected));
   endtask
 
-  // random traffic walks the timing integrator onto its clamp, so TR_CLAMP is left out under traffic
-  task automatic check_status(input logic [15:0] expected, input bit ignore_tr_clamp, input string context_text);
+  // Random traffic walks the timing integrator onto its clamp and moves the lock average freely, so
+  // TR_CLAMP, CR_UNLOCK and CR_LOCK are left out under traffic.
+  task automatic check_status(input logic [15:0] expected, input bit in_traffic, input string context_text);
     logic [15:0] status;
     logic [15:0] mask;
     read_status(status);
-    mask = ignore_tr_clamp ? 16'hFFEF : 16'hFFFF;
+    mask = in_traffic ? ~16'((1 << TR_CLAMP) | (1 << CR_UNLOCK) | (1 << CR_LOCK)) : 16'hFFFF;
     if ((status & mask) !== (expected & mask))
       fail($sformatf("%s: STATUS %04h, expected %04h%s", context_text, status, expected,
-                     ignore_tr_clamp ? " apart from TR_CLAMP" : ""));
+                     in_traffic ? " apart from TR_CLAMP, CR_UNLOCK and CR_LOCK" : ""));
+  endtask
+
+  task automatic check_lock_bits(input bit locked, input bit unlocked, input string context_text);
+    logic [15:0] status;
+    read_status(status);
+    if (status[CR_LOCK] !== locked || status[CR_UNLOCK] !== unlocked)
+      fail($sformatf("%s: STATUS %04h, expected CR_LOCK %0d and CR_UNLOCK %0d", context_text, status, locked,
+                     unlocked));
   endtask
 
   task automatic wait_blanking_done(input int limit_cycles);
@@ -709,6 +749,7 @@
     rst_core_n = 1'b0;
     core_reset_time = $realtime;
     reset_shadow();
+    unlock_base = 0;
   endtask
 
   // nothing may be valid before out(m) of the first frame that every offset reaches, with K at most K_MAX
@@ -742,6 +783,91 @@
     repeat (3) @(negedge clk_reg);
   endtask
 
+  // lock trace checks
+  localparam int LOCK_MARGIN = 4;
+  localparam int LOCK_READ_SPACING = 120;
+  localparam int POLL_SPAN = 64;
+
+  task automatic start_lock_checks();
+    int settled;
+    settled = 0;
+    lock_trace_set = 0;
+    lock_settled_end = 0;
+    for (int n = 0; n < lock_lines; n++)
+      if (!case_lock[n][2]) begin
+        settled++;
+        lock_trace_set += int'(case_lock[n][0]);
+        lock_settled_end = n + 1;
+      end
+    lock_floor = settled / LOCK_READ_SPACING;
+    lock_checked = 0;
+    lock_checked_set = 0;
+    lock_checked_open = 0;
+    unlock_checked_set = 0;
+    unlock_checked_clear = 0;
+  endtask
+
+  // The last access fell on an edge between its request and reg_ack. Line n of the trace is what an
+  // access edge at E0+n sees, and it is used only where the trace holds one settled word over that
+  // span and a few cycles either side.
+  function automatic bit lock_line(output logic [15:0] word);
+    int first;
+    int last;
+    first = req_cycle - e0 - LOCK_MARGIN;
+    last = ack_cycle - e0 + LOCK_MARGIN;
+    word = 16'h0000;
+    if (first < 0 || last >= lock_lines)
+      return 1'b0;
+    word = case_lock[first];
+    for (int n = first + 1; n <= last; n++)
+      if (case_lock[n] !== word)
+        return 1'b0;
+    return !word[2];
+  endfunction
+
+  task automatic check_lock_read(input logic [15:0] status);
+    logic [15:0] word;
+    bit unlocked;
+    if (!lock_line(word))
+      return;
+    lock_checked++;
+    if (word[1] !== shadow[ADDR_CTRL][1])
+      fail($sformatf("%s: the lock trace has CR_OPEN %0d while CTRL holds %04h", case_name, word[1],
+                     shadow[ADDR_CTRL]));
+    if (status[CR_LOCK] !== word[0])
+      fail($sformatf("%s: STATUS %04h read between edges E0+%0d and E0+%0d, the lock trace has CR_LOCK %0d",
+                     case_name, status, req_cycle - e0, ack_cycle - e0, word[0]));
+    lock_checked_set += int'(word[0]);
+    lock_checked_open += int'(word[1]);
+    if (unlock_base < 0)
+      return;
+    unlocked = int'(word[15:4]) > unlock_base;
+    if (status[CR_UNLOCK] !== unlocked)
+      fail($sformatf("%s: STATUS %04h read between edges E0+%0d and E0+%0d, expected CR_UNLOCK %0d after %0d falls",
+                     case_name, status, req_cycle - e0, ack_cycle - e0, unlocked, int'(word[15:4]) - unlock_base));
+    unlock_checked_set += int'(unlocked);
+    unlock_checked_clear += int'(!unlocked);
+  endtask
+
+  // STATUS reads back to back, the last one ending before the given edge
+  task automatic poll_lock(input int until_edge);
+    logic [15:0] status;
+    while (cycle + POLL_SPAN < until_edge) begin
+      read_status(status);
+      check_lock_read(status);
+    end
+  endtask
+
+  task automatic finish_lock_checks();
+    note($sformatf("case %s: %0d STATUS reads checked against the lock trace (at least %0d), %0d with CR_LOCK set, %0d with CR_UNLOCK set",
+                   case_name, lock_checked, lock_floor, lock_checked_set, unlock_checked_set));
+    if (lock_checked < lock_floor)
+      fail($sformatf("%s: only %0d STATUS reads checked against the lock trace, at least %0d needed", case_name,
+                     lock_checked, lock_floor));
+    if (lock_trace_set >= 200 && lock_checked_set == 0)
+      fail($sformatf("%s: no read checked while the lock trace has CR_LOCK set", case_name));
+  endtask
+
   // case playback
   task automatic apply_case_registers();
     for (int i = 0; i < reg_line_count; i++)
@@ -808,8 +934,39 @@
     fail("no clk_reg edge places the mid-run write inside its cycles");
   endtask
 
-  task automatic start_case(input string name, input int limit, input bit in_traffic = 1'b0);
+  // A write that must land on one given edge. In simulation the synchronizer never resolves late,
+  // so the access is the second clk_core edge after the first one that follows R2. E0 is delayed by
+  // up to seven cycles until one clk_reg edge, taken as R0, puts R2 in the cycle three edges ahead
+  // of the target, at least SYNC_MARGIN from either edge. The answer to the write shows the edge.
+  localparam real SYNC_MARGIN = 1.0;
+  real exact_request_time = 0.0;
+
+  task automatic plan_exact_write(input int target);
+    real reg_period;
+    real earliest;
+    real latest;
+    real candidate;
+
+    reg_period = 2.0 * REG_HALF_PERIOD;
+    for (int delay = 0; delay < 8; delay++) begin
+      earliest = edge_time(e0 + delay + target - 3) - 2.0 * reg_period + SYNC_MARGIN;
+      latest = edge_time(e0 + delay + target - 2) - 2.0 * reg_period - SYNC_MARGIN;
+      candidate = last_reg_rise + reg_period * $ceil((earliest - last_reg_rise) / reg_period);
+      if (candidate < latest && candidate > $realtime + reg_period) begin
+        e0 = e0 + delay;
+        exact_request_time = candidate;
+        note($sformatf("E0 at edge %0d, write request seen at %.3f ns, access due on edge E0+%0d", e0, candidate,
+                       target));
+        return;
+      end
+    end
+    fail($sformatf("no clk_reg edge places a write on edge E0+%0d", target));
+  endtask
+
+  task automatic start_case(input string name, input int limit, input bit in_traffic = 1'b0,
+                            input int past_fall = 0);
     load_case(name);
+    start_lock_checks();
     if (in_traffic)
       reset_in_traffic();
     else
@@ -825,6 +982,8 @@
     either_empty = 0;
     if (header_extra.exists("write_edge_first"))
       plan_write();
+    else if (header_extra.exists("lock_fall"))
+      plan_exact_write(header_extra["lock_fall"] + past_fall);
     compare_limit = (limit >= 0 && limit < case_cycles_out) ? limit : case_cycles_out;
     compared = 0;
     mismatches = 0;
@@ -834,13 +993,47 @@
     source = SOURCE_CASE;
   endtask
 
+  // the trace runs past the last output word, up to where it stops being settled
   task automatic finish_case();
+    poll_lock(e0 + lock_settled_end);
     wait (cycle >= e0 + case_out_first + compare_limit);
     @(negedge clk_core);
     compare_on = 1'b0;
     if (compared != compare_limit)
       fail($sformatf("%s: compared %0d output words, expected %0d", case_name, compared, compare_limit));
     note($sformatf("case %s: %0d output words compared, %0d mismatches", case_name, compared, mismatches));
+    finish_lock_checks();
+  endtask
+
+  // The mid-run write of a case, requested on the falling clk_reg edge before the planned R0
+  task automatic planned_write();
+    logic [7:0] address;
+    logic [15:0] value;
+    logic [15:0] rdata;
+    bit acknowledged;
+
+    if (!header_extra.exists("write_address") || !header_extra.exists("write_value")) begin
+      fail($sformatf("%s.hdr needs write_address and write_value", case_name));
+      return;
+    end
+    address = 8'(header_extra["write_address"]);
+    value = 16'(header_extra["write_value"]);
+
+    poll_lock(cycle + int'((write_request_time - $realtime) / core_period) - 8);
+    do
+      @(negedge clk_reg);
+    while ($realtime < write_request_time - REG_HALF_PERIOD - ACCESS_MARGIN);
+    if ($realtime > write_request_time - REG_HALF_PERIOD + ACCESS_MARGIN)
+      fail($sformatf("missed the planned write request at %.3f ns", write_request_time));
+    reg_transfer(1'b1, address, value, 1'b0, rdata, acknowledged);
+    if (!acknowledged)
+      fail($sformatf("mid-run write to %02h was not acknowledged", address));
+    else if (rdata !== shadow[address])
+      fail($sformatf("write of %04h to %02h answered %04h, the register held %04h", value, address, rdata,
+                     shadow[address]));
+    shadow[address] = stored_value(address, value);
+    note($sformatf("%04h written to %02h, request at edge E0+%0d, reg_ack at E0+%0d", value, address,
+                   req_cycle - e0, ack_cycle - e0));
   endtask
 
   task automatic play_case(input string name, input bit in_traffic = 1'b0);
@@ -1036,6 +1229,7 @@
     if (case_out_first + case_cycles_out > rewrite_at)
       fail($sformatf("rate_step lists output words up to edge E0+%0d, past the rewrite at E0+%0d",
                      case_out_first + case_cycles_out, rewrite_at));
+    poll_lock(e0 + rewrite_at);
     wait (cycle >= e0 + rewrite_at);
     low_run_limit = 3;
     write_reg(ADDR_TR_PERIOD, 16'(new_period));
@@ -1085,38 +1279,156 @@
   //--------------------------------------------------------------------------
   // an offset raised in mid-run stops the frame stream until enough frames are written
   task automatic test_pause();
-    logic [7:0] address;
-    logic [15:0] value;
+    start_case("pause", -1);
+    planned_write();
+    finish_case();
+    note($sformatf("%0d of output words %0d to %0d already blanked", either_empty, either_first, either_last));
+    check_latency();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // carrier lock lost on a CR_FREQ step beyond the pull-in, and CR_UNLOCK cleared by a write of 1
+  task automatic test_lock_loss();
+    logic [15:0] status;
     logic [15:0] rdata;
-    bit acknowledged;
+    logic [15:0] word;
+    int unlocked_before;
+    int cleared_before;
+    int locked_before;
+    int checked_before;
+
+    start_case("lock_loss", -1);
+    planned_write();
+    unlocked_before = unlock_checked_set;
+    locked_before = lock_checked_set;
+    checked_before = lock_checked;
 
-    start_case("pause", -1);
-    if (!header_extra.exists("write_address") || !header_extra.exists("write_value")) begin
-      fail("pause.hdr needs write_address and write_value");
+    // a read that sees the fall, then the clear
+    while (unlock_checked_set == unlocked_before && cycle + POLL_SPAN < e0 + lock_lines) begin
+      read_status(status);
+      check_lock_read(status);
+    end
+    if (unlock_checked_set == unlocked_before)
+      fail("lock_loss: no read checked CR_UNLOCK after the CR_FREQ step");
+    if (lock_checked - checked_before == lock_checked_set - locked_before)
+      fail("lock_loss: no read checked CR_LOCK low after the CR_FREQ step");
+    reg_access(1'b1, ADDR_STATUS, 16'(1 << CR_UNLOCK), rdata);
+    if (!rdata[CR_UNLOCK])
+      fail($sformatf("lock_loss: the write of 1 to CR_UNLOCK answered STATUS %04h", rdata));
+    if (lock_line(word))
+      unlock_base = int'(word[15:4]);
+    else begin
+      unlock_base = -1;
+      fail("lock_loss: CR_UNLOCK was cleared where the lock trace is not steady");
+    end
+    note($sformatf("CR_UNLOCK cleared, request at edge E0+%0d, reg_ack at E0+%0d, %0d falls before", req_cycle - e0,
+                   ack_cycle - e0, unlock_base));
+
+    cleared_before = unlock_checked_clear;
+    finish_case();
+    if (unlock_checked_clear == cleared_before)
+      fail("lock_loss: no read checked CR_UNLOCK after its clear");
+  endtask
+
+  // Half the carrier level with LOCK_THR halved: lock after acquisition, none once the carrier steps
+  // beyond the pull-in, and a write of 1 to CR_UNLOCK on the edge that ends the cycle of the fall, or
+  // with after_fall on the next edge
+  task automatic test_half_level(input bit after_fall);
+    logic [15:0] status;
+    logic [15:0] rdata;
+    logic [15:0] word;
+    bit acknowledged;
+    int held;
+    int fall;
+    int target;
+    int locked_reads;
+    int checked_before;
+    int set_before;
+
+    start_case("half_level", -1, 1'b0, int'(after_fall));
+    if (!header_extra.exists("lock_held_first") || !header_extra.exists("lock_fall")) begin
+      fail("half_level.hdr needs lock_held_first and lock_fall");
       return;
     end
-    address = 8'(header_extra["write_address"]);
-    value = 16'(header_extra["write_value"]);
+    held = header_extra["lock_held_first"];
+    fall = header_extra["lock_fall"];
+    target = fall + int'(after_fall);
+
+    // clear CR_UNLOCK while the lock holds
+    poll_lock(e0 + held + 2 * POLL_SPAN);
+    reg_access(1'b1, ADDR_STATUS, 16'(1 << CR_UNLOCK), rdata);
+    if (lock_line(word) && word[0])
+      unlock_base = int'(word[15:4]);
+    else begin
+      unlock_base = -1;
+      fail("half_level: CR_UNLOCK was cleared where the lock trace does not hold CR_LOCK");
+    end
+    poll_lock(cycle + int'((exact_request_time - $realtime) / core_period) - 8);
+    locked_reads = lock_checked_set;
+    note($sformatf("%0d STATUS reads checked with CR_LOCK set at half the level, LOCK_THR %04h", locked_reads,
+                   shadow[ADDR_LOCK_THR]));
+    if (locked_reads == 0)
+      fail("half_level: no read checked CR_LOCK set after acquisition");
 
-    // request raised on the falling clk_reg edge before the planned R0
+    // The answer is STATUS in the cycle that ends with the access edge. CR_LOCK reads 1 on the line
+    // before the fall and CR_UNLOCK 1 on the line after it, so only the fall's own edge answers 0 and 0.
     do
       @(negedge clk_reg);
-    while ($realtime < write_request_time - REG_HALF_PERIOD - ACCESS_MARGIN);
-    if ($realtime > write_request_time - REG_HALF_PERIOD + ACCESS_MARGIN)
-      fail($sformatf("missed the planned write request at %.3f ns", write_request_time));
-    reg_transfer(1'b1, address, value, 1'b0, rdata, acknowledged);
+    while ($realtime < exact_request_time - REG_HALF_PERIOD - ACCESS_MARGIN);
+    if ($realtime > exact_request_time - REG_HALF_PERIOD + ACCESS_MARGIN)
+      fail($sformatf("missed the planned write request at %.3f ns", exact_request_time));
+    reg_transfer(1'b1, ADDR_STATUS, 16'(1 << CR_UNLOCK), 1'b0, rdata, acknowledged);
+    note($sformatf("write of 1 to CR_UNLOCK for edge E0+%0d answered STATUS %04h, request at edge E0+%0d, reg_ack at E0+%0d",
+                   target, rdata, req_cycle - e0, ack_cycle - e0));
     if (!acknowledged)
-      fail($sformatf("mid-run write to %02h was not acknowledged", address));
-    else if (rdata !== shadow[address])
-      fail($sformatf("write of %04h to %02h answered %04h, the register held %04h", value, address, rdata,
-                     shadow[address]));
-    shadow[address] = stored_value(address, value);
-    note($sformatf("%04h written to %02h, request at edge E0+%0d, reg_ack at E0+%0d", value, address,
-                   req_cycle - e0, ack_cycle - e0));
+      fail("half_level: the write of 1 to CR_UNLOCK was not acknowledged");
+    else if (target < req_cycle - e0 || target > ack_cycle - e0)
+      fail($sformatf("half_level: edge E0+%0d lies outside the write of 1 to CR_UNLOCK", target));
+    else if (after_fall) begin
+      // the fall set CR_UNLOCK on its own edge, so this access sees the bit and clears it
+      if (rdata[CR_LOCK] !== 1'b0 || rdata[CR_UNLOCK] !== 1'b1)
+        fail($sformatf("half_level: the write of 1 to CR_UNLOCK on edge E0+%0d, the one after the fall, answered STATUS %04h, expected CR_LOCK 0 and CR_UNLOCK 1",
+                       target, rdata));
+      unlock_base = int'(case_lock[target][15:4]);
+      read_status(status);
+      check_lock_read(status);
+      if (status[CR_UNLOCK] !== 1'b0)
+        fail($sformatf("half_level: STATUS %04h, a write of 1 to CR_UNLOCK on the edge after a fall left the bit set",
+                       status));
+    end
+    else if (rdata[CR_LOCK] !== 1'b0 || rdata[CR_UNLOCK] !== 1'b0)
+      fail($sformatf("half_level: the write of 1 to CR_UNLOCK answered STATUS %04h, so it missed edge E0+%0d of the fall",
+                     rdata, fall));
+    else begin
+      // the fall wins, so it counts as after this clear
+      unlock_base = int'(case_lock[fall][15:4]);
+      read_status(status);
+      check_lock_read(status);
+      if (status[CR_UNLOCK] !== 1'b1)
+        fail($sformatf("half_level: STATUS %04h, a write of 1 to CR_UNLOCK on the edge of a fall cleared the bit",
+                       status));
+    end
 
+    // no lock with the carrier beyond the pull-in
+    checked_before = lock_checked;
+    set_before = lock_checked_set;
     finish_case();
-    note($sformatf("%0d of output words %0d to %0d already blanked", either_empty, either_first, either_last));
-    check_latency();
+    note($sformatf("%0d STATUS reads checked after the fall, %0d of them with CR_LOCK set",
+                   lock_checked - checked_before, lock_checked_set - set_before));
+    if (lock_checked - checked_before < 20)
+      fail("half_level: fewer than 20 reads checked CR_LOCK after the carrier left the pull-in");
+  endtask
+
+  // carrier loop open from the start, then closed in mid-run
+  task automatic test_open_loop();
+    int opened;
+
+    start_case("open_loop", -1);
+    planned_write();
+    opened = lock_checked_open;
+    finish_case();
+    if (opened == 0)
+      fail("open_loop: no read checked CR_LOCK while the loop was open");
   endtask
 
   //--------------------------------------------------------------------------
@@ -1136,6 +1448,7 @@
     release_edge = header_extra["core_release_edge"];
 
     // between clk_core edges, so the edge before the reset is the last to write a word
+    poll_lock(e0 + reset_edge);
     wait (cycle >= e0 + reset_edge);
     if (cycle != e0 + reset_edge)
       fail($sformatf("missed edge E0+%0d for the core reset", reset_edge));
@@ -1413,6 +1726,14 @@
     wait_symbols(int'(shadow[ADDR_LATENCY]) + 2500, "traffic after configuration");
     wait_cycles(200);
 
+    // In traffic any update of the lock average brings it below the largest threshold, and a
+    // threshold of zero then makes a fall, which the register port resets must keep.
+    write_reg(ADDR_LOCK_THR, 16'h0FFF);
+    write_reg(ADDR_STATUS, 16'(1 << CR_UNLOCK));
+    check_lock_bits(1'b1, 1'b0, "LOCK_THR 0FFF in traffic");
+    write_reg(ADDR_LOCK_THR, 16'h0000);
+    check_lock_bits(1'b0, 1'b1, "LOCK_THR lowered to 0 in traffic");
+
     // a register port reset must not disturb the symbol stream
     low_run_limit = 3;
     step = 0;
@@ -1423,8 +1744,11 @@
     end
     low_run_limit = 0;
     check_config("after the register port resets", 9'h100);
+    check_lock_bits(1'b0, 1'b1, "after the register port resets");
 
-    // core reset in mid-traffic, with a sticky bit set before it
+    // core reset in mid-traffic, with sticky bits and CR_LOCK set before it
+    write_reg(ADDR_LOCK_THR, 16'h0FFF);
+    check_lock_bits(1'b1, 1'b1, "LOCK_THR 0FFF again before the core reset");
     inject_gap = 1'b1;
     wait_cycles(10);
     check_status_bit(GAP, 1'b1, "gap before the core reset");
@@ -1434,13 +1758,29 @@
     reg_transfer(1'b0, ADDR_LATENCY, 16'h0, 1'b0, rdata, acknowledged);
     if (!acknowledged || rdata !== 16'h0100)
       fail($sformatf("read in the first cycle after a core reset: LATENCY %04h, expected 0100", rdata));
+    // the average restarts from all ones, so CR_LOCK stays low for hundreds of cycles
     read_status(rdata);
-    if (rdata[4:0] !== 5'h00)
-      fail($sformatf("sticky STATUS bits %02h after a core reset, expected 00", rdata[4:0]));
+    if (rdata[4:0] !== 5'h00 || rdata[CR_UNLOCK] !== 1'b0 || rdata[CR_LOCK] !== 1'b0)
+      fail($sformatf("STATUS %04h after a core reset, expected no sticky bit and CR_LOCK 0", rdata));
     check_config("after a core reset in mid-traffic", 9'h100);
     wait_symbols(int'(shadow[ADDR_LATENCY]) + 300, "after a core reset in mid-traffic");
     check_status(16'h0000 | (1 << ALIGNED) | (1 << READY), 1'b1, "after a core reset in mid-traffic");
 
+    // STATUS read in the first cycle after a core reset, which clears CR_UNLOCK and the fall detector
+    write_reg(ADDR_LOCK_THR, 16'h0FFF);
+    write_reg(ADDR_LOCK_THR, 16'h0000);
+    write_reg(ADDR_LOCK_THR, 16'h0FFF);
+    check_lock_bits(1'b1, 1'b1, "locked with a fall recorded");
+    assert_core_reset();
+    #(4.9 * core_period);
+    release_core_reset();
+    reg_transfer(1'b0, ADDR_STATUS, 16'h0, 1'b0, rdata, acknowledged);
+    if (!acknowledged || rdata[4:0] !== 5'h00 || rdata[CR_UNLOCK] !== 1'b0 || rdata[CR_LOCK] !== 1'b0)
+      fail($sformatf("STATUS read in the first cycle after a core reset: %04h, expected no sticky bit and CR_LOCK 0",
+                     rdata));
+    check_reg(ADDR_LOCK_THR, LOCK_THR_RESET, "LOCK_THR after a core reset");
+    check_lock_bits(1'b0, 1'b0, "second read after a core reset");
+
     // write in the first cycle after a core reset
     assert_core_reset();
     #(3.7 * core_period);
@@ -1448,6 +1788,15 @@
     reg_transfer(1'b1, ADDR_CR_FREQ, 16'h3C3C, 1'b0, rdata, acknowledged);
     shadow[ADDR_CR_FREQ] = 16'h3C3C;
     check_config("write in the first cycle after a core reset", 9'h100);
+    assert_core_reset();
+    #(2.3 * core_period);
+    release_core_reset();
+    reg_transfer(1'b1, ADDR_LOCK_THR, 16'hF123, 1'b0, rdata, acknowledged);
+    if (!acknowledged || rdata !== LOCK_THR_RESET)
+      fail($sformatf("LOCK_THR write in the first cycle after a core reset answered %04h, expected %04h", rdata,
+                     LOCK_THR_RESET));
+    shadow[ADDR_LOCK_THR] = 16'h0123;
+    check_config("LOCK_THR write in the first cycle after a core reset", 9'h100);
 
     // requests made during a core reset are held until it ends
     @(negedge clk_reg);
@@ -1747,6 +2096,25 @@
     wait_cycles(400);
     check_config("after changes in mid-traffic", 9'h100);
 
+    // lock indicator in traffic, where any update of the average brings it below the largest threshold
+    write_reg(ADDR_LOCK_THR, 16'hFFFF);
+    write_reg(ADDR_STATUS, 16'(1 << CR_UNLOCK));
+    check_lock_bits(1'b1, 1'b0, "LOCK_THR 0FFF in traffic");
+    write_reg(ADDR_CTRL, 16'h0002);
+    check_lock_bits(1'b0, 1'b0, "carrier loop opened while locked");
+    write_reg(ADDR_CTRL, 16'h0000);
+    check_lock_bits(1'b1, 1'b0, "carrier loop closed again");
+    write_reg(ADDR_LOCK_THR, 16'h0000);
+    check_lock_bits(1'b0, 1'b1, "LOCK_THR lowered to 0 while locked");
+    write_reg(ADDR_STATUS, 16'h001F);
+    check_lock_bits(1'b0, 1'b1, "write of 1 to the other sticky bits");
+    write_reg(ADDR_STATUS, 16'(1 << CR_UNLOCK));
+    check_lock_bits(1'b0, 1'b0, "CR_UNLOCK after a write of 1");
+    write_reg(ADDR_LOCK_THR, 16'h0FFF);
+    write_reg(ADDR_STATUS, 16'(1 << CR_LOCK));
+    check_lock_bits(1'b1, 1'b0, "write of 1 to the live CR_LOCK");
+    write_reg(ADDR_LOCK_THR, LOCK_THR_RESET);
+
     // bad tags and gaps, each with its own sticky bit
     write_reg(ADDR_STATUS, 16'h001F);
     live = (1 << ALIGNED) | (1 << READY);
@@ -1866,6 +2234,14 @@
       test_pause();
     else if (test_name == "reset_stale")
       test_reset_stale();
+    else if (test_name == "lock_loss")
+      test_lock_loss();
+    else if (test_name == "open_loop")
+      test_open_loop();
+    else if (test_name == "half_level")
+      test_half_level(1'b0);
+    else if (test_name == "unlock_set")
+      test_half_level(1'b1);
     else
       fail($sformatf("unknown test %s", test_name));
 
@@ -1875,6 +2251,14 @@
         test_pause();
       else if (test_name == "reset_stale")
         test_reset_stale();
+      else if (test_name == "lock_loss")
+        test_lock_loss();
+      else if (test_name == "open_loop")
+        test_open_loop();
+      else if (test_name == "half_level")
+        test_half_level(1'b0);
+      else if (test_name == "unlock_set")
+        test_half_level(1'b1);
       else
         fail($sformatf("unknown test %s after +also", test_name));
     end
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/tests/fourstate/conch_demod_fourstate_tb.sv b/tests/fourstate/conch_demod_fourstate_tb.sv
--- a/tests/fourstate/conch_demod_fourstate_tb.sv	2026-12-23 00:30:36.658263032 +0000
+++ b/tests/fourstate/conch_demod_fourstate_tb.sv	2026-12-23 00:30:36.664344457 +0000
@@ -21,6 +21,7 @@
   localparam logic [7:0] ADDR_TR_WORD = 8'h18;
   localparam logic [7:0] ADDR_CR_INTEG = 8'h19;
   localparam logic [7:0] ADDR_PAD = 8'h1A;
+  localparam logic [7:0] ADDR_LOCK_THR = 8'h15;
 
   // clocks
   logic clk_core = 1'b0;
@@ -413,7 +414,8 @@
     rst_reg_n = 1'b1;
 
     // an access raised in the first clk_reg cycle after the release
-    reg_expect(ADDR_ID, 16'hCD01);
+    reg_expect(ADDR_ID, 16'hCD02);
+    reg_expect(ADDR_LOCK_THR, 16'h00A8);
 
     step = "settings";
     for (int i = 0; i < setting_count; i++)
@@ -447,6 +449,7 @@
     if (rdata !== 16'h0000)
       fail($sformatf("held read of OFFSET[0] returned %h, expected the reset value 0000", rdata));
     reg_expect(ADDR_LATENCY, 16'h0100);
+    reg_expect(ADDR_LOCK_THR, 16'h00A8);
     wait_for_symbols(SYMBOLS_WANTED);
     @(negedge clk_reg);
     reg_read_known(ADDR_STATUS);
@@ -467,7 +470,7 @@
     #3;
     reg_held = 1'b0;
     rst_reg_n = 1'b1;
-    reg_expect(ADDR_ID, 16'hCD01);
+    reg_expect(ADDR_ID, 16'hCD02);
     reg_read_known(ADDR_CR_FREQ);
     reg_read_known(ADDR_CR_INTEG);
     reg_read_known(ADDR_TR_WORD);
