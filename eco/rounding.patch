diff --git a/rtl/control_regs.v b/rtl/control_regs.v
index b5b4239..2ee0d9a 100644
--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -35,7 +35,7 @@ module control_regs #(
 
   localparam integer LANE_NUMBER = LANES;
   localparam [7:0]  LANE_COUNT = LANE_NUMBER[7:0];
-  localparam [31:0] IDENTITY = {16'h4C42, 8'h1A, LANE_COUNT};
+  localparam [31:0] IDENTITY = {16'h4C42, 8'h0B, LANE_COUNT};
 
   reg         sequence_error;
   reg  [15:0] windows;
diff --git a/rtl/east_tx.v b/rtl/east_tx.v
index fd0e8fa..703ffe7 100644
--- a/rtl/east_tx.v
+++ b/rtl/east_tx.v
@@ -71,19 +71,39 @@ module east_tx #(
     end
   end
 
-  // Scale and truncate
+  // Scale with the guard bit below the result
   // The output format is made only here, from the raw sums, so that a change of rounding touches one copy.
   /* verilator lint_off UNUSEDSIGNAL */
-  wire signed [29:0]       scaled_i = raw_i >>> scale;
-  wire signed [29:0]       scaled_q = raw_q >>> scale;
+  wire signed [30:0]       extended_i = {raw_i, 1'b0} >>> scale;
+  wire signed [30:0]       extended_q = {raw_q, 1'b0} >>> scale;
   /* verilator lint_on UNUSEDSIGNAL */
+  wire [15:0]              scaled_i = extended_i[16:1];
+  wire [15:0]              scaled_q = extended_q[16:1];
 
   // Detect a scaled value outside 16 bits
   // Raw bits 28 down to 15 + SCALE must all equal the sign, so the range check needs no wide shift.
   wire [13:0]              range_mask = 14'h3FFF << scale;
-  wire [13:0]              sign_change_i = raw_i[28:15] ^ {14{raw_i[29]}};
-  wire [13:0]              sign_change_q = raw_q[28:15] ^ {14{raw_q[29]}};
-  wire                     result_overflow = |((sign_change_i | sign_change_q) & range_mask);
+  wire                     beyond_i = |((raw_i[28:15] ^ {14{raw_i[29]}}) & range_mask);
+  wire                     beyond_q = |((raw_q[28:15] ^ {14{raw_q[29]}}) & range_mask);
+
+  // Round half to even
+  // The sticky bits lie below the guard bit, raw bit SCALE - 1, and their mask is the range mask
+  // moved down by one. At SCALE 0 the guard bit is the zero shifted in, so nothing is rounded.
+  wire [13:0]              sticky_mask = {scale == 4'd15, ~range_mask[13:1]};
+  wire                     sticky_i = |(raw_i[13:0] & sticky_mask);
+  wire                     sticky_q = |(raw_q[13:0] & sticky_mask);
+  wire                     round_i = extended_i[0] & (sticky_i | scaled_i[0]);
+  wire                     round_q = extended_q[0] & (sticky_q | scaled_q[0]);
+  wire [16:0]              rounded_i = {scaled_i[15], scaled_i} + {16'd0, round_i};
+  wire [16:0]              rounded_q = {scaled_q[15], scaled_q} + {16'd0, round_q};
+
+  // Saturate where the shift or the rounding leaves 16 bits
+  // Rounding only adds one, so it can leave the range only above 32,767.
+  wire                     saturate_i = beyond_i | (rounded_i[16] ^ rounded_i[15]);
+  wire                     saturate_q = beyond_q | (rounded_q[16] ^ rounded_q[15]);
+  wire [15:0]              output_i = saturate_i ? {raw_i[29], {15{~raw_i[29]}}} : rounded_i[15:0];
+  wire [15:0]              output_q = saturate_q ? {raw_q[29], {15{~raw_q[29]}}} : rounded_q[15:0];
+  wire                     result_overflow = saturate_i | saturate_q;
 
   // Gate each queue slot on its own write
   clock_gate u_slot0_gate (
@@ -163,7 +183,7 @@ module east_tx #(
 
   always @(posedge clk) begin
     if (load) begin
-      east_tdata <= {scaled_q[15:0], scaled_i[15:0]};
+      east_tdata <= {output_q, output_i};
       east_tuser <= {lane, head_beam, head_bin};
     end
   end
