diff -ruN '--exclude=__pycache__' '--exclude=cases' a/design.json b/design.json
--- a/design.json	2026-12-22 15:59:32.597901977 +0000
+++ b/design.json	2026-12-22 15:59:32.608420594 +0000
@@ -16,6 +16,7 @@
     "rtl/gardner_detector.sv",
     "rtl/timing_loop.sv",
     "rtl/timing_recovery.sv",
+    "rtl/carrier_lock.sv",
     "rtl/carrier_recovery.sv",
     "rtl/symbol_buffer.sv",
     "rtl/reg_bridge.sv",
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/rtl/carrier_lock.sv b/rtl/carrier_lock.sv
--- a/rtl/carrier_lock.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/carrier_lock.sv	2026-12-22 15:59:32.602621929 +0000
@@ -0,0 +1,56 @@
+// Carrier lock indicator.
+// We take 1/64 of the average off and add |Ec| on every error update of the closed loop, which
+// leaves the average near 64 times the mean |Ec|. The carrier counts as locked while the average
+// over 64 lies below LOCK_THR. Each |Ec| is registered with its update flag and enters the
+// average one cycle later, so that the magnitude and the 18-bit sum lie in separate cycles. A
+// core reset fills the average, and an open loop holds it and reads as unlocked.
+module carrier_lock (
+  input  logic               clk,
+  input  logic               rst_n,
+
+  input  logic               error_valid,
+  input  logic signed [13:0] error,
+  input  logic               cr_open,
+  input  logic [11:0]        lock_thr,
+
+  output logic               cr_lock,
+  output logic               cr_lock_fall
+);
+
+  // |Ec| is at most 2048 because both derotated parts lie in -2048 ... 2047, and 12 bits hold it.
+  logic [11:0] magnitude;
+  logic [11:0] magnitude_q;
+  logic        update_q;
+
+  assign magnitude = 12'(error[13] ? -error : error);
+
+  // Eighteen bits are the fewest that never wrap. A full average leaks 4095 per update, more
+  // than the largest |Ec|, where seventeen bits would leak only 2047.
+  logic [17:0] average;
+  logic [17:0] average_next;
+
+  assign average_next = average - 18'(average[17:6]) + 18'(magnitude_q);
+
+  // lock and its fall
+  logic lock_prev;
+
+  assign cr_lock      = (average[17:6] < lock_thr) && !cr_open;
+  assign cr_lock_fall = lock_prev && !cr_lock && !cr_open;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude_q <= 12'd0;
+      update_q    <= 1'b0;
+      average     <= 18'h3FFFF;
+      lock_prev   <= 1'b0;
+    end else begin
+      magnitude_q <= magnitude;
+      update_q    <= error_valid && !cr_open;
+      if (update_q) begin
+        average <= average_next;
+      end
+      lock_prev <= cr_lock;
+    end
+  end
+
+endmodule
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/rtl/carrier_recovery.sv b/rtl/carrier_recovery.sv
--- a/rtl/carrier_recovery.sv	2026-12-22 15:59:32.581667580 +0000
+++ b/rtl/carrier_recovery.sv	2026-12-22 15:59:32.602661594 +0000
@@ -19,10 +19,13 @@
   input  logic [3:0]  cr_kp,
   input  logic [3:0]  cr_ki,
   input  logic        cr_open,
+  input  logic [11:0] lock_thr,
 
   output logic        out_valid,
   output logic [15:0] out_data,
-  output logic [23:0] cr_integ
+  output logic [23:0] cr_integ,
+  output logic        cr_lock,
+  output logic        cr_lock_fall
 );
 
   localparam int ROW_BITS = 24;
@@ -222,6 +225,18 @@
     end
   end
 
+  // Lock indicator
+  carrier_lock u_lock (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .error_valid  (error_valid),
+    .error        (error),
+    .cr_open      (cr_open),
+    .lock_thr     (lock_thr),
+    .cr_lock      (cr_lock),
+    .cr_lock_fall (cr_lock_fall)
+  );
+
   // Loop filter
   logic               loop_update;
   logic signed [25:0] error_scaled;
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-22 15:59:32.581752510 +0000
+++ b/rtl/cfg_regs.sv	2026-12-22 15:59:32.601907339 +0000
@@ -25,6 +25,7 @@
   output logic [3:0]  cr_kp,
   output logic [3:0]  cr_ki,
   output logic        cr_open,
+  output logic [11:0] lock_thr,
   output logic        blank_start,
 
   input  logic        bad_tag,
@@ -34,6 +35,8 @@
   input  logic        aligned,
   input  logic        ready,
   input  logic        blanking,
+  input  logic        cr_lock,
+  input  logic        cr_lock_fall,
   /* verilator lint_off UNUSEDSIGNAL */
   // only bits 19:4 and 23:8 are visible at the port
   input  logic [19:0] tr_word,
@@ -50,13 +53,16 @@
   localparam logic [7:0] ADDR_TR_GAIN   = 8'h12;
   localparam logic [7:0] ADDR_CR_FREQ   = 8'h13;
   localparam logic [7:0] ADDR_CR_GAIN   = 8'h14;
+  localparam logic [7:0] ADDR_LOCK_THR  = 8'h15;
   localparam logic [7:0] ADDR_TR_WORD   = 8'h18;
   localparam logic [7:0] ADDR_CR_INTEG  = 8'h19;
   localparam logic [7:0] ADDR_PAD       = 8'h1A;
 
-  localparam logic [15:0] ID_WORD    = 16'hCD01;
+  localparam logic [15:0] ID_WORD    = 16'hCD02;
   localparam logic [7:0]  OFFSET_MAX = 8'd250;
 
+  localparam logic [11:0] LOCK_THR_RESET = 12'h0A8;
+
   logic        request;
   logic        access;
   logic        write_strobe;
@@ -67,6 +73,8 @@
   logic [4:0]  sticky;
   logic [4:0]  sticky_set;
   logic [4:0]  sticky_clear;
+  logic        cr_unlock;
+  logic        unlock_clear;
   logic [15:0] read_data;
   logic        gate_enable;
   logic        reg_clk;
@@ -118,6 +126,7 @@
       tr_gain   <= 8'hA2;
       cr_freq   <= 16'h0000;
       cr_gain   <= 8'hA4;
+      lock_thr  <= LOCK_THR_RESET;
       for (int s = 0; s < 8; s++) begin
         offset[s] <= 8'd0;
       end
@@ -129,6 +138,7 @@
         ADDR_TR_GAIN:   tr_gain <= cfg_wdata[7:0];
         ADDR_CR_FREQ:   cr_freq <= cfg_wdata;
         ADDR_CR_GAIN:   cr_gain <= cfg_wdata[7:0];
+        ADDR_LOCK_THR:  lock_thr <= cfg_wdata[11:0];
         default:        ;
       endcase
       for (int s = 0; s < 8; s++) begin
@@ -151,18 +161,30 @@
     end
   end
 
+  // CR_UNLOCK, set by a fall of CR_LOCK
+  assign unlock_clear = write_strobe && cfg_addr == ADDR_STATUS && cfg_wdata[5];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cr_unlock <= 1'b0;
+    end else begin
+      cr_unlock <= (cr_unlock && !unlock_clear) || cr_lock_fall;
+    end
+  end
+
   // read data
   always_comb begin
     read_data = 16'h0000;
     case (cfg_addr)
       ADDR_ID:        read_data = ID_WORD;
       ADDR_CTRL:      read_data[1:0] = ctrl;
-      ADDR_STATUS:    read_data = {5'b00000, blanking, ready, aligned, 3'b000, sticky};
+      ADDR_STATUS:    read_data = {4'b0000, cr_lock, blanking, ready, aligned, 2'b00, cr_unlock, sticky};
       ADDR_LATENCY:   read_data[11:0] = latency;
       ADDR_TR_PERIOD: read_data = tr_period;
       ADDR_TR_GAIN:   read_data[7:0] = tr_gain;
       ADDR_CR_FREQ:   read_data = cr_freq;
       ADDR_CR_GAIN:   read_data[7:0] = cr_gain;
+      ADDR_LOCK_THR:  read_data[11:0] = lock_thr;
       ADDR_TR_WORD:   read_data = tr_word[19:4];
       ADDR_CR_INTEG:  read_data = cr_integ[23:8];
       ADDR_PAD:       read_data[10:0] = pad;
diff -ruN '--exclude=__pycache__' '--exclude=cases' a/rtl/conch_demod.sv b/rtl/conch_demod.sv
--- a/rtl/conch_demod.sv	2026-12-22 15:59:32.582018078 +0000
+++ b/rtl/conch_demod.sv	2026-12-22 15:59:32.601947404 +0000
@@ -58,6 +58,7 @@
   logic [3:0]   cr_kp;
   logic [3:0]   cr_ki;
   logic         cr_open;
+  logic [11:0]  lock_thr;
   logic         blank_start;
 
   logic         aligned;
@@ -70,6 +71,8 @@
   logic [10:0]  pad;
   logic         pad_clamp;
   logic         blanking;
+  logic         cr_lock;
+  logic         cr_lock_fall;
 
   // resets
   reset_sync u_core_reset (
@@ -147,9 +150,12 @@
     .cr_kp     (cr_kp),
     .cr_ki     (cr_ki),
     .cr_open   (cr_open),
+    .lock_thr  (lock_thr),
     .out_valid (symbol_valid),
     .out_data  (symbol_data),
-    .cr_integ  (cr_integ)
+    .cr_integ  (cr_integ),
+    .cr_lock   (cr_lock),
+    .cr_lock_fall (cr_lock_fall)
   );
 
   symbol_buffer #(
@@ -209,6 +215,7 @@
     .cr_kp       (cr_kp),
     .cr_ki       (cr_ki),
     .cr_open     (cr_open),
+    .lock_thr    (lock_thr),
     .blank_start (blank_start),
     .bad_tag     (bad_tag),
     .gap         (gap),
@@ -217,6 +224,8 @@
     .aligned     (aligned),
     .ready       (ready),
     .blanking    (blanking),
+    .cr_lock     (cr_lock),
+    .cr_lock_fall (cr_lock_fall),
     .tr_word     (tr_word),
     .cr_integ    (cr_integ),
     .pad         (pad)
