diff --git a/design.json b/design.json
index 9de1fd3..2f19b72 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=faults",
       "+test=scale",
       "+test=dr1",
-      "+test=zone"
+      "+test=zone",
+      "+test=overflow"
     ]
   },
   "spec": "doc/specification.rst",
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
diff --git a/tb/loksa_bf_model.sv b/tb/loksa_bf_model.sv
index a312e91..30b2d12 100644
--- a/tb/loksa_bf_model.sv
+++ b/tb/loksa_bf_model.sv
@@ -24,6 +24,19 @@ package loksa_bf_model_pkg;
     realtime finish;
   } register_change_t;
 
+  // a result that sets the overflow flag, certain or only possible, at the edge that loaded it
+  typedef struct {
+    realtime load;
+    bit      certain;
+  } overflow_set_t;
+
+  // a STATUS write of OVERFLOW = 1, served somewhere between its address phase and its response
+  typedef struct {
+    realtime start;
+    realtime finish;
+    bit      certain;
+  } overflow_clear_t;
+
   // rotate an 11-bit index left
   function automatic int rotl11(int value, int amount);
     int v;
@@ -99,6 +112,8 @@ package loksa_bf_model_pkg;
     bit        seq_err_known;
     register_change_t zone_log [$];
     register_change_t scale_log [$];
+    overflow_set_t overflow_sets [$];
+    overflow_clear_t overflow_clears [$];
 
     // writer
     bit        sync;
@@ -139,6 +154,8 @@ package loksa_bf_model_pkg;
         zone_invr[z] = 0;
       zone_log.delete();
       scale_log.delete();
+      overflow_sets.delete();
+      overflow_clears.delete();
       seq_err = 0;
       seq_err_known = 1;
       sync = 1;
@@ -206,6 +223,44 @@ package loksa_bf_model_pkg;
       return shifted[15:0];
     endfunction
 
+    // scaled accumulator outside 16 bits, which sets STATUS.OVERFLOW
+    function bit overflow(int accumulator, int shift);
+      int shifted;
+      shifted = accumulator >>> shift;
+      return shifted < -32768 || shifted > 32767;
+    endfunction
+
+    // STATUS.OVERFLOW for a read served between two times: 0 or 1, or 2 where both are allowed
+    // A clear served after a set clears it, and a set in the cycle of a clear survives it. The
+    // core reset clears the logs.
+    function int overflow_expect(realtime start, realtime finish);
+      bit possible;
+      bit cleared;
+      bit may_clear;
+      possible = 0;
+      foreach (overflow_sets[n]) begin
+        if (overflow_sets[n].load >= finish)
+          continue;
+        cleared = 0;
+        may_clear = 0;
+        foreach (overflow_clears[k]) begin
+          if (overflow_clears[k].finish <= overflow_sets[n].load || overflow_clears[k].start >= finish)
+            continue;
+          if (overflow_clears[k].certain && overflow_clears[k].start >= overflow_sets[n].load &&
+              overflow_clears[k].finish <= start)
+            cleared = 1;
+          else
+            may_clear = 1;
+        end
+        if (cleared)
+          continue;
+        if (overflow_sets[n].certain && overflow_sets[n].load <= start && !may_clear)
+          return 1;
+        possible = 1;
+      end
+      return possible ? 2 : 0;
+    endfunction
+
     function int write_rotation();
       return (6 * window_count) % 11;
     endfunction
diff --git a/tb/loksa_bf_tb.sv b/tb/loksa_bf_tb.sv
index 2553425..df82910 100644
--- a/tb/loksa_bf_tb.sv
+++ b/tb/loksa_bf_tb.sv
@@ -5,7 +5,7 @@ module loksa_bf_tb;
   import loksa_bf_model_pkg::*;
 
   localparam realtime NEVER = 1.0e18;
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0A03;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_1A03;
   localparam int REGION_NONE = 0;
   localparam int REGION_ID = 1;
   localparam int REGION_CTRL = 2;
@@ -37,6 +37,12 @@ module loksa_bf_tb;
     realtime released;
   } reset_record_t;
 
+  typedef struct {
+    realtime start;
+    realtime finish;
+    logic    value;
+  } flag_read_t;
+
   // design ports
   logic        clk = 1'b0;
   logic        rst_n = 1'b1;
@@ -139,6 +145,21 @@ module loksa_bf_tb;
   bit          east_last_valid = 1'b0;
   bit          east_last_transfer = 1'b0;
   realtime     east_load_time = 0.0;
+  longint      east_load_cycle = 0;
+
+  // east sink under the test's control: a window of cycles, or a count of transfers
+  bit          sink_manual = 1'b0;
+  longint      sink_first = 0;
+  longint      sink_last = -1;
+  longint      sink_limit = -1;
+
+  // loads and transfers seen, and overflow flag reads waiting for the results loaded before them
+  longint      load_cycles [$];
+  bit          transfer_logging = 1'b0;
+  logic [31:0] transfer_data [$];
+  longint      transfer_load_cycle [$];
+  bit [15:0]   transfer_scales [$];
+  flag_read_t  flag_reads [$];
 
   // scoreboard
   int          result_index = 0;
@@ -203,6 +224,9 @@ module loksa_bf_tb;
   // coefficient words shared by every channel of a step
   bit [31:0] step_word [LANES][STEPS];
 
+  // hclk edges 200 ns apart keep their phase to clk within 0.012 ns each
+  realtime     align_base = 0.0;
+
   // bench procedures
   class bench_tasks;
 
@@ -325,6 +349,7 @@ module loksa_bf_tb;
       for (int z = 0; z < 16; z++)
         zone_alt_valid[z] = 0;
       window_tag.delete();
+      flag_reads.delete();
       log_generation++;
       if (core_resets.size() > 0)
         core_resets[core_resets.size() - 1].acted = edge_time;
@@ -346,8 +371,12 @@ module loksa_bf_tb;
       bit ambiguous;
       bit match;
       bit [15:0] allowed;
+      bit [15:0] matched;
+      bit [15:0] judged;
       bit [31:0] expected;
       int first_scale;
+      int sets;
+      int scales;
       if (model.windows.size() == 0) begin
         check("east_expected", 0, $sformatf("east transfer with no window expected (tuser %h tdata %h)", user, data));
         return;
@@ -375,15 +404,36 @@ module loksa_bf_tb;
       if (w.acc_known[slot]) begin
         allowed = model.scale_allowed(east_load_time);
         match = 0;
+        matched = 16'h0000;
         first_scale = -1;
         for (int s = 0; s < 16; s++)
           if (allowed[s]) begin
             expected = {model.scaled(w.acc_q[slot], s), model.scaled(w.acc_i[slot], s)};
             if (first_scale < 0)
               first_scale = s;
-            if (data === expected)
+            if (data === expected) begin
               match = 1;
+              matched[s] = 1;
+            end
+          end
+
+        // log the overflow flag's set under the SCALE values that the data allows
+        judged = match ? matched : allowed;
+        sets = 0;
+        scales = 0;
+        for (int s = 0; s < 16; s++)
+          if (judged[s]) begin
+            scales++;
+            if (model.overflow(w.acc_i[slot], s) || model.overflow(w.acc_q[slot], s))
+              sets++;
           end
+        if (sets > 0)
+          model.overflow_sets.push_back('{load: east_load_time, certain: sets == scales});
+        if (transfer_logging) begin
+          transfer_data.push_back(data);
+          transfer_load_cycle.push_back(east_load_cycle);
+          transfer_scales.push_back(matched);
+        end
         expected = {model.scaled(w.acc_q[slot], first_scale), model.scaled(w.acc_i[slot], first_scale)};
         if (match)
           pass("east_data");
@@ -419,6 +469,7 @@ module loksa_bf_tb;
         end
         results_checked++;
       end else begin
+        model.overflow_sets.push_back('{load: east_load_time, certain: 1'b0});
         results_unknown++;
       end
       if (spacing_check) begin
@@ -458,6 +509,20 @@ module loksa_bf_tb;
       end
     endfunction
 
+    // judge the overflow flag reads whose results have all been judged
+    // A result still held in the port register is judged at its transfer, so a read waits for it.
+    function automatic void judge_flag_reads(bit held);
+      int expected;
+      while (flag_reads.size() > 0 && flag_reads[0].finish < edge_time && !(held && east_load_time < flag_reads[0].finish)) begin
+        expected = model.overflow_expect(flag_reads[0].start, flag_reads[0].finish);
+        if (expected != 2)
+          check("status_overflow", flag_reads[0].value === expected[0],
+                $sformatf("STATUS.OVERFLOW %b in a read from %0.3f to %0.3f ns, expected %0d", flag_reads[0].value,
+                          flag_reads[0].start, flag_reads[0].finish, expected));
+        void'(flag_reads.pop_front());
+      end
+    endfunction
+
     function automatic void mark_bank_unknown(logic [15:0] address);
       if (region_of(address) == REGION_TURN)
         model.turn_known[(address - 16'h4000) >> 2] = 0;
@@ -539,6 +604,8 @@ module loksa_bf_tb;
         REGION_STATUS: begin
           if (request.wdata[1])
             model.seq_err_known = 0;
+          if (request.wdata[2])
+            model.overflow_clears.push_back('{start: start, finish: NEVER, certain: 1'b0});
         end
         REGION_TURN, REGION_COEF: begin
           mark_bank_unknown(request.address);
@@ -567,6 +634,8 @@ module loksa_bf_tb;
             model.seq_err = 0;
             model.seq_err_known = ahb_settled_start[request.id] && writer_settled();
           end
+          if (request.wdata[2])
+            model.overflow_clears.push_back('{start: start, finish: finish, certain: 1'b1});
         end
         REGION_ZONE: begin
           zone = (request.address - 16'h0040) >> 2;
@@ -618,10 +687,11 @@ module loksa_bf_tb;
           if (model.seq_err_known && ahb_settled_start[request.id] && writer_settled())
             check("status_seq_err", rdata[1] === model.seq_err,
                   $sformatf("STATUS.SEQ_ERR %b, expected %b", rdata[1], model.seq_err));
-          if (rdata[15:2] === 14'h0)
+          if (rdata[15:3] === 13'h0)
             pass("status_reserved");
           else
             fail("status_reserved", $sformatf("STATUS %h has reserved bits set", rdata));
+          flag_reads.push_back('{start: start, finish: finish, value: rdata[2]});
           low = ahb_windows_start[request.id];
           seen = rdata[31:16];
           if (!$isunknown(rdata[31:16]) && ((seen - low) & 'hFFFF) <= windows_sent - low)
@@ -950,6 +1020,18 @@ module loksa_bf_tb;
       $display("progress: %0d coefficient words loaded at cycle %0d", LANES * COEF_WORDS, cycle);
     endtask
 
+    // one coefficient word for channels 0 to 15 and another for 16 to 31, in every lane and step
+    task automatic load_group_coefficients(bit [31:0] low_word, bit [31:0] high_word);
+      int id;
+      id = 0;
+      for (int lane = 0; lane < LANES; lane++)
+        for (int step = 0; step < STEPS; step++)
+          for (int channel = 0; channel < CHANNELS; channel++)
+            id = ahb_push(16'h8000 + lane * 16'h0800 + (step * CHANNELS + channel) * 4, 1'b1, channel < 16 ? low_word : high_word);
+      ahb_wait(id);
+      $display("progress: %0d coefficient words %h and %h loaded at cycle %0d", LANES * COEF_WORDS, low_word, high_word, cycle);
+    endtask
+
     task automatic load_zones();
       int id;
       id = 0;
@@ -1044,6 +1126,213 @@ module loksa_bf_tb;
         #(moment - $realtime);
     endtask
 
+    // core rising edges before a time, which is the cycle count just before it, and the next edge
+    function automatic longint core_edges_before(realtime moment);
+      return longint'($floor(moment / period_ns - 0.5)) + 1;
+    endfunction
+
+    function automatic realtime next_core_edge(realtime moment);
+      return (core_edges_before(moment) + 0.5) * period_ns;
+    endfunction
+
+    // pick an hclk edge whose request toggle, one hclk cycle later, lies well inside a core cycle
+    task automatic align_accesses();
+      align_base = hclk_edge_after($realtime + 100.0);
+      while (next_core_edge(align_base + 20.0) - (align_base + 20.0) < 3.0 ||
+             next_core_edge(align_base + 20.0) - (align_base + 20.0) > 8.0)
+        align_base += 20.0;
+    endtask
+
+    // first aligned edge far enough ahead for an access
+    function automatic realtime aligned_slot();
+      realtime slot;
+      realtime margin;
+      slot = align_base;
+      while (slot < $realtime + 60.0)
+        slot += 200.0;
+      margin = next_core_edge(slot + 20.0) - (slot + 20.0);
+      check("bench_alignment", margin > 1.0 && margin < period_ns - 1.0, $sformatf("aligned edge %0.3f ns drifted to %0.3f ns", slot, margin));
+      return slot;
+    endfunction
+
+    // an access whose address phase is sampled at a given hclk edge
+    task automatic ahb_push_at(realtime moment, logic [15:0] address, logic write, logic [31:0] wdata, output int id);
+      wait_until(moment - 39.0);
+      check("bench_alignment", ahb_queue.size() == 0 && !address_valid && !data_valid, "bus busy before an aligned access");
+      id = ahb_push(address, write, wdata);
+      ahb_wait(id);
+      check("bench_alignment", ahb_start[id] > moment - 0.01 && ahb_start[id] < moment + 0.01,
+            $sformatf("access sampled at %0.3f ns, %0.3f ns wanted", ahb_start[id], moment));
+    endtask
+
+    function automatic bit loaded_at(longint load_cycle);
+      foreach (load_cycles[k])
+        if (load_cycles[k] == load_cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    task automatic run_overflow();
+      logic [31:0] status;
+      logic [31:0] word;
+      int id;
+      int read_id;
+      int first;
+      int low_offset;
+      int serve_offset;
+      int new_scale;
+      int last_old;
+      int first_new;
+      bit is_new;
+      bit is_old;
+      longint edges;
+      longint target;
+      realtime slot;
+      realtime released_at;
+      string name;
+
+      // the flag reads 0 after both resets
+      power_up(6);
+      read_status(status);
+      check("overflow_after_reset", status[2] === 1'b0, $sformatf("STATUS %h after reset", status));
+
+      // zero coefficients give every channel the phasor (4095, 13) in every bin
+      load_group_coefficients(32'h0000_0000, 32'h0000_0000);
+      start_core(4);
+
+      // bin 2 leaves 16 bits in I alone, bin 6 in Q alone, and bins from 10 on in I
+      for (int p = 0; p < POSITIONS; p++) begin
+        word = 32'h0;
+        if (p % 64 == 2 || p % 64 >= 10)
+          word[11:0] = 12'd31;
+        if (p % 64 == 6)
+          word[27:16] = 12'd31;
+        push_sample(0, p, word, p == POSITIONS - 1, 0);
+      end
+
+      // set by I alone, with no AHB access since the core started
+      wait_results(3 * BIN_RESULTS, 100000);
+      read_status(status);
+      check("overflow_i_alone", status[2] === 1'b1, $sformatf("STATUS %h after an overflow of I", status));
+      write(16'h0008, 32'h0000_0000);
+      read_status(status);
+      check("overflow_w1c", status[2] === 1'b1, "OVERFLOW cleared by writing 0");
+      write(16'h0008, 32'h0000_0004);
+      read_status(status);
+      check("overflow_read_after_clear", status[2] === 1'b0, $sformatf("STATUS %h after the clear", status));
+
+      // set by Q alone
+      wait_results(7 * BIN_RESULTS, 100000);
+      read_status(status);
+      check("overflow_q_alone", status[2] === 1'b1, $sformatf("STATUS %h after an overflow of Q", status));
+      write(16'h0008, 32'h0000_0004);
+      read_status(status);
+      check("overflow_read_after_clear", status[2] === 1'b0, $sformatf("STATUS %h after the clear", status));
+      $display("progress: overflow set by I alone and by Q alone by cycle %0d", cycle);
+
+      // hold the sink so that the queue fills with overflowing results
+      wait_results(10 * BIN_RESULTS + 1, 100000);
+      sink_manual = 1;
+      transfer_logging = 1;
+      clk_cycles(200);
+
+      // a read taken while the bridge serves a clear sees the clear
+      id = ahb_push(16'h0008, 1'b1, 32'h0000_0004);
+      read_id = ahb_push(16'h0008, 1'b0, 32'h0);
+      ahb_wait(read_id);
+      check("overflow_read_behind_clear", ahb_start[read_id] == ahb_finish[id] && ahb_rdata[read_id][2] === 1'b0,
+            $sformatf("read behind the clear sampled %0.3f ns after it, STATUS %h", ahb_start[read_id] - ahb_finish[id], ahb_rdata[read_id]));
+
+      // find the core edge that serves a register write from the SCALE of the results loaded around it
+      align_accesses();
+      serve_offset = -1;
+      low_offset = 3;
+      for (int round = 0; round < 4 && serve_offset < 0; round++) begin
+        clk_cycles(200);
+        slot = aligned_slot();
+        edges = core_edges_before(slot);
+        new_scale = round % 2 == 0 ? 5 : 4;
+        sink_first = edges + low_offset;
+        sink_last = edges + low_offset + 4;
+        first = transfer_data.size();
+        ahb_push_at(slot, 16'h0004, 1'b1, 32'h0000_0001 | (new_scale << 8), id);
+        clk_cycles(8);
+        sink_first = cycle + 2;
+        sink_last = cycle + 2;
+        clk_cycles(6);
+        last_old = -1000;
+        first_new = 1000;
+        for (int k = first; k < transfer_data.size(); k++) begin
+          if (transfer_load_cycle[k] < sink_first - 8 && transfer_load_cycle[k] >= edges + low_offset) begin
+            is_new = transfer_scales[k][new_scale] && !transfer_scales[k][9 - new_scale];
+            is_old = transfer_scales[k][9 - new_scale] && !transfer_scales[k][new_scale];
+            check("bench_calibration", is_new != is_old, $sformatf("result loaded at cycle %0d matches SCALE set %h", transfer_load_cycle[k], transfer_scales[k]));
+            if (is_old && transfer_load_cycle[k] - edges > last_old)
+              last_old = transfer_load_cycle[k] - edges;
+            if (is_new && transfer_load_cycle[k] - edges < first_new)
+              first_new = transfer_load_cycle[k] - edges;
+          end
+        end
+        $display("progress: SCALE write sampled at cycle %0d: loads up to +%0d old, from +%0d new", edges, last_old, first_new);
+        if (last_old >= 0 && first_new < 1000) begin
+          check("bench_calibration", first_new == last_old + 1, "old and new SCALE loads overlap");
+          serve_offset = last_old;
+        end else if (first_new < 1000) begin
+          low_offset -= 5;
+        end else begin
+          low_offset += 5;
+        end
+      end
+      check("bench_calibration", serve_offset > 0, "no core edge found that serves a register write");
+      $display("progress: a register write is served %0d core edges after its address phase", serve_offset);
+
+      // a clear served one edge after a set, at the same edge, and one edge before
+      for (int offset = -1; offset <= 1; offset++) begin
+        clk_cycles(200);
+        slot = aligned_slot();
+        edges = core_edges_before(slot);
+        target = edges + serve_offset + offset;
+        sink_first = target;
+        sink_last = target;
+        ahb_push_at(slot, 16'h0008, 1'b1, 32'h0000_0004, id);
+        clk_cycles(4);
+        check("bench_load_timing", loaded_at(target), $sformatf("no result loaded at cycle %0d", target));
+        read_status(status);
+        name = offset < 0 ? "overflow_clear_after_set" : (offset == 0 ? "overflow_set_wins" : "overflow_set_after_clear");
+        check(name, status[2] === (offset >= 0), $sformatf("set %0d edges after the clear left STATUS %h", offset, status));
+      end
+
+      // a read across a set sees it now or next time
+      write(16'h0008, 32'h0000_0004);
+      clk_cycles(200);
+      slot = aligned_slot();
+      edges = core_edges_before(slot);
+      sink_first = edges + serve_offset;
+      sink_last = edges + serve_offset;
+      ahb_push_at(slot, 16'h0008, 1'b0, 32'h0, id);
+      read_status(status);
+      check("overflow_read_during_set", !$isunknown(ahb_rdata[id][2]) && status[2] === 1'b1,
+            $sformatf("reads across a set gave %h, then %h", ahb_rdata[id], status));
+      $display("progress: clears and reads against sets done at cycle %0d", cycle);
+
+      // the AHB reset alone keeps the flag, the core reset clears it
+      sink_manual = 0;
+      sink_percent = 100;
+      wait_results(results_done + 200, 20000);
+      pulse_hresetn(60.0, 16'h0008, id, released_at);
+      ahb_wait(id);
+      check("overflow_after_ahb_reset", ahb_resp[id] === 1'b0 && ahb_rdata[id][2] === 1'b1,
+            $sformatf("STATUS %h (%b) after an AHB reset alone", ahb_rdata[id], ahb_resp[id]));
+      @(posedge clk);
+      #2.0;
+      rst_n = 1'b0;
+      #(4.0 * period_ns);
+      rst_n = 1'b1;
+      clk_cycles(8);
+      read_status(status);
+      check("overflow_after_reset", status[2] === 1'b0, $sformatf("STATUS %h after a core reset", status));
+    endtask
+
     task automatic run_workload();
       longint gap;
       longint worst;
@@ -1881,11 +2170,15 @@ module loksa_bf_tb;
             bench.pass("known_outputs");
           else
             bench.fail("known_outputs", "east tuser or tlast unknown");
-          if (!east_last_valid || east_last_transfer)
+          if (!east_last_valid || east_last_transfer) begin
             east_load_time = last_edge_time;
+            east_load_cycle = cycle - 1;
+            load_cycles.push_back(east_load_cycle);
+          end
         end
         if (east_handshake)
           bench.east_transfer(east_tdata, east_tuser, east_tlast);
+        bench.judge_flag_reads(east_tvalid === 1'b1 && !east_handshake);
         east_hold = east_tvalid === 1'b1 && !east_tready;
         east_held_data = east_tdata;
         east_held_user = east_tuser;
@@ -1926,7 +2219,11 @@ module loksa_bf_tb;
     end
 
     // drive the east sink
-    if (sink_hold > 0) begin
+    if (sink_manual) begin
+      east_tready <= cycle + 1 >= sink_first && cycle + 1 <= sink_last;
+    end else if (sink_limit >= 0) begin
+      east_tready <= results_done < sink_limit;
+    end else if (sink_hold > 0) begin
       sink_hold--;
       east_tready <= 1'b0;
     end else if (sink_pattern.size() > 0) begin
@@ -2111,6 +2408,7 @@ module loksa_bf_tb;
       "faults": bench.run_faults();
       "scale": bench.run_scale();
       "zone": bench.run_zone();
+      "overflow": bench.run_overflow();
       default: bench.check("test_name", 0, {"unknown run ", test_name});
     endcase
 
