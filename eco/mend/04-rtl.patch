diff --git a/rtl/carrier_recovery.sv b/rtl/carrier_recovery.sv
index 6a60aff..cae73b2 100644
--- a/rtl/carrier_recovery.sv
+++ b/rtl/carrier_recovery.sv
@@ -253,7 +253,12 @@ module carrier_recovery
   logic [23:0]        proportional;
   logic signed [23:0] integrator;
 
-  assign integral_sum = 27'(integrator) + 27'(integral_step);
+  // The step is rounded to nearest, halves up: bit cr_ki - 1 of the scaled error enters the
+  // adder as its carry. Only cr_ki of 13 to 15 drops error bits, so only these round.
+  logic integral_round;
+
+  assign integral_round = cr_ki[3] & cr_ki[2] & (cr_ki[1] | cr_ki[0]) & error_scaled[cr_ki - 4'd1];
+  assign integral_sum = 27'(integrator) + 27'(integral_step) + 27'(integral_round);
 
   always_comb begin
     if (integral_sum[26:23] == 4'b0000 || integral_sum[26:23] == 4'b1111) begin
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index ff2a782..36a113a 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -2,7 +2,8 @@
 // An accepted request loads the held access and raises cfg_req. The acknowledge from
 // clk_core returns through sync_2ff, cfg_req drops as soon as it is seen, reg_rdata is
 // loaded on that edge and reg_ack rises one cycle later. reg_ack then holds until
-// reg_req falls, and a new request is accepted only when the internal handshake is idle.
+// reg_req falls, or for one cycle if reg_req fell after the transfer was accepted, and a
+// new request is accepted only when the internal handshake is idle.
 module reg_bridge (
   input  logic        clk,
   input  logic        rst_n,
@@ -25,8 +26,10 @@ module reg_bridge (
 
   logic request;
   logic pending;
+  logic dropped;
   logic answer;
   logic ack_seen;
+  logic idle;
   logic accept;
 
   // port request
@@ -46,7 +49,19 @@ module reg_bridge (
     .q     (ack_seen)
   );
 
-  assign accept = request && !pending && !reg_ack && !cfg_req && !ack_seen && !answer;
+  // The core reset clears cfg_req, ack_seen and answer at any time. Acceptance and the answer
+  // therefore read them through a single flop each, idle and reg_ack, so that a reset at an
+  // edge never splits either decision between flops. reg_rdata loads from them directly, and
+  // a load that the reset cuts is made again before reg_ack rises.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle <= 1'b0;
+    end else begin
+      idle <= !cfg_req && !ack_seen && !answer;
+    end
+  end
+
+  assign accept = request && !pending && !reg_ack && idle;
 
   // The held access has no reset and loads only on accept. A reset therefore never
   // changes the address or data under an access that clk_core may be taking.
@@ -69,27 +84,35 @@ module reg_bridge (
       if (cfg_req) begin
         cfg_req <= !ack_seen;
       end else begin
-        cfg_req <= pending && !ack_seen && !answer;
+        cfg_req <= pending && !reg_ack && !ack_seen && !answer;
       end
       answer <= cfg_req && ack_seen;
     end
   end
 
-  // port state and answer
+  // port state and answer; a transfer stays pending until reg_ack has risen for it, and
+  // dropped records that reg_req fell after it was accepted
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending   <= 1'b0;
+      dropped   <= 1'b0;
       reg_ack   <= 1'b0;
       reg_rdata <= '0;
     end else begin
       if (accept) begin
         pending <= 1'b1;
-      end else if (answer) begin
+      end else if (reg_ack) begin
         pending <= 1'b0;
       end
 
+      if (accept) begin
+        dropped <= 1'b0;
+      end else if (pending && !request) begin
+        dropped <= 1'b1;
+      end
+
       if (reg_ack) begin
-        reg_ack <= request;
+        reg_ack <= request && !dropped;
       end else begin
         reg_ack <= answer && pending;
       end
diff --git a/rtl/timing_loop.sv b/rtl/timing_loop.sv
index f68209c..d421293 100644
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -68,6 +68,18 @@ module timing_loop (
   assign high_next = ~total[25] & (|total[24:20]);
   assign word_next = low_next ? 20'd0 : high_next ? 20'hFFFFF : total[19:0];
 
+  // The guards LOW and HIGH, the anti-windup hold and TR_CLAMP take the sum
+  // without the proportional term, so that its swing on a carrier near the
+  // ceiling neither trips a guard nor biases the integrator. The word itself
+  // is still clamped from the whole sum.
+  logic signed [25:0] guard;
+  logic               guard_low_next;
+  logic               guard_high_next;
+
+  assign guard = period_wide + integral_wide;
+  assign guard_low_next = guard[25];
+  assign guard_high_next = ~guard[25] & (|guard[24:20]);
+
   // The midpoint register is loaded together with the word it depends on.
   // Half the unclamped word is taken from the carry-save form of the same
   // sum, so no second carry chain follows the first one in this cycle.
@@ -103,7 +115,7 @@ module timing_loop (
                             : high_next ? middle_fields(middle_high, position_next[20])
                             : middle_fields(middle_normal, position_next[20]);
 
-  // loop filter, saturating the error after the shift
+  // loop filter: the error saturated to 16 bits, then shifted
   logic error_high;
   logic error_low;
   logic error_negative;
@@ -112,22 +124,29 @@ module timing_loop (
   assign error_low = error[21] & ~(&error[20:15]);
   assign error_negative = error[21];
 
+  logic signed [15:0] error_limited;
+
+  assign error_limited = error_high ? 16'sh7FFF : error_low ? -16'sh8000 : $signed(error[15:0]);
+
   function automatic logic [15:0] shifted_error(input logic [3:0] amount);
-    if (error_high) begin
-      return 16'(16'sh7FFF >>> amount);
-    end else if (error_low) begin
-      return 16'(-16'sh8000 >>> amount);
-    end
-    return 16'($signed(error[15:0]) >>> amount);
+    return 16'(error_limited >>> amount);
   endfunction
 
+  // The integrator's increment is rounded to nearest, halves up, so that it
+  // has no bias of half an LSB per strobe: (v + 2^(k-1)) >>> k equals
+  // (v >>> k) plus bit k-1 of v, which enters the integrator's adder as its
+  // carry.
+  logic round_up;
+
+  assign round_up = (ki != 4'd0) && error_limited[ki - 4'd1];
+
   logic signed [15:0] increment;
   logic signed [24:0] integral_sum;
   logic signed [23:0] integral_limited;
   logic               integral_hold;
 
   assign increment = shifted_error(ki);
-  assign integral_sum = 25'(integral) + 25'(increment);
+  assign integral_sum = 25'(integral) + 25'(increment) + 25'(round_up);
   assign integral_limited = (integral_sum[24] != integral_sum[23])
                           ? {integral_sum[24], {23{~integral_sum[24]}}} : integral_sum[23:0];
   assign integral_hold = ~error_valid | open | (clamp_low & error_negative)
@@ -157,8 +176,8 @@ module timing_loop (
         integral <= integral_limited;
       end
       word <= word_next;
-      clamp_low <= low_next;
-      clamp_high <= high_next;
+      clamp_low <= guard_low_next;
+      clamp_high <= guard_high_next;
     end
   end
 
