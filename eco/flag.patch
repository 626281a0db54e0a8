diff --git a/rtl/control_regs.v b/rtl/control_regs.v
index c4cef7e..b5b4239 100644
--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -23,6 +23,8 @@ module control_regs #(
   input                      busy,
   input                      seq_error,
   input                      window_sent,
+  input                      overflow,
+  output                     overflow_clear,
   output reg [LANES+3:0]     bank_enable,
   output reg                 bank_write,
   output reg [8:0]           bank_address,
@@ -33,7 +35,7 @@ module control_regs #(
 
   localparam integer LANE_NUMBER = LANES;
   localparam [7:0]  LANE_COUNT = LANE_NUMBER[7:0];
-  localparam [31:0] IDENTITY = {16'h4C42, 8'h0A, LANE_COUNT};
+  localparam [31:0] IDENTITY = {16'h4C42, 8'h1A, LANE_COUNT};
 
   reg         sequence_error;
   reg  [15:0] windows;
@@ -136,6 +138,9 @@ module control_regs #(
 
   assign zone_invr = zone_table[zone_index*16 +: 16];
 
+  // Clear the overflow flag, which is kept in east_tx beside its detector
+  assign overflow_clear = write_request & select_status & request_wdata[2];
+
   // STATUS: sticky sequence error and window count
   // A new error wins over a clear in the same cycle.
   always @(posedge clk or negedge reset_n) begin
@@ -156,7 +161,7 @@ module control_regs #(
     if (select_ctrl)
       register_data = {20'd0, scale, 7'd0, run};
     if (select_status)
-      register_data = {windows, 13'd0, 1'b0, sequence_error, busy};
+      register_data = {windows, 13'd0, overflow, sequence_error, busy};
     if (select_zone)
       register_data = {16'd0, zone_table[word[3:0]*16 +: 16]};
   end
diff --git a/rtl/east_tx.v b/rtl/east_tx.v
index d00dd82..fd0e8fa 100644
--- a/rtl/east_tx.v
+++ b/rtl/east_tx.v
@@ -14,12 +14,14 @@ module east_tx #(
   input                     step_window_last,
   input  [3:0]              scale,
   input                     east_tready,
+  input                     overflow_clear,
   output reg                east_tvalid,
   output reg [31:0]         east_tdata,
   output reg [11:0]         east_tuser,
   output reg                east_tlast,
   output reg                credit_return,
-  output reg                window_sent
+  output reg                window_sent,
+  output reg                overflow
 );
 
   localparam integer LAST_INDEX = LANES - 1;
@@ -76,6 +78,13 @@ module east_tx #(
   wire signed [29:0]       scaled_q = raw_q >>> scale;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Detect a scaled value outside 16 bits
+  // Raw bits 28 down to 15 + SCALE must all equal the sign, so the range check needs no wide shift.
+  wire [13:0]              range_mask = 14'h3FFF << scale;
+  wire [13:0]              sign_change_i = raw_i[28:15] ^ {14{raw_i[29]}};
+  wire [13:0]              sign_change_q = raw_q[28:15] ^ {14{raw_q[29]}};
+  wire                     result_overflow = |((sign_change_i | sign_change_q) & range_mask);
+
   // Gate each queue slot on its own write
   clock_gate u_slot0_gate (
     .clk         (clk),
@@ -170,4 +179,13 @@ module east_tx #(
     end
   end
 
+  // Hold the overflow flag until a clear
+  // A result that overflows in the cycle of a clear keeps the flag set.
+  always @(posedge clk or negedge reset_n) begin
+    if (!reset_n)
+      overflow <= 1'b0;
+    else
+      overflow <= (load & result_overflow) | (overflow & ~overflow_clear);
+  end
+
 endmodule
diff --git a/rtl/loksa_bf.v b/rtl/loksa_bf.v
index 50e44e6..fcf8524 100644
--- a/rtl/loksa_bf.v
+++ b/rtl/loksa_bf.v
@@ -95,6 +95,8 @@ module loksa_bf #(
   wire [LANES*30-1:0]   result_q;
   wire                  credit_return;
   wire                  window_sent;
+  wire                  overflow;
+  wire                  overflow_clear;
 
   // Control
   wire                  cross_request;
@@ -271,12 +273,14 @@ module loksa_bf #(
     .step_window_last (step_window_last),
     .scale            (scale),
     .east_tready      (east_tready),
+    .overflow_clear   (overflow_clear),
     .east_tvalid      (east_tvalid),
     .east_tdata       (east_tdata),
     .east_tuser       (east_tuser),
     .east_tlast       (east_tlast),
     .credit_return    (credit_return),
-    .window_sent      (window_sent)
+    .window_sent      (window_sent),
+    .overflow         (overflow)
   );
 
   // AHB port and bridge
@@ -346,6 +350,8 @@ module loksa_bf #(
     .busy            (busy),
     .seq_error       (seq_error),
     .window_sent     (window_sent),
+    .overflow        (overflow),
+    .overflow_clear  (overflow_clear),
     .bank_enable     (bank_enable),
     .bank_write      (bank_write),
     .bank_address    (bank_address),
