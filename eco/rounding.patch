diff --git a/design.json b/design.json
index 2f19b72..f21cddc 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=scale",
       "+test=dr1",
       "+test=zone",
-      "+test=overflow"
+      "+test=overflow",
+      "+test=rounding"
     ]
   },
   "spec": "doc/specification.rst",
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
index fd0e8fa..4330e2c 100644
--- a/rtl/east_tx.v
+++ b/rtl/east_tx.v
@@ -71,19 +71,40 @@ module east_tx #(
     end
   end
 
-  // Scale and truncate
+  // Scale with the guard bit below the result
   // The output format is made only here, from the raw sums, so that a change of rounding touches one copy.
   /* verilator lint_off UNUSEDSIGNAL */
-  wire signed [29:0]       scaled_i = raw_i >>> scale;
-  wire signed [29:0]       scaled_q = raw_q >>> scale;
+  wire signed [30:0]       extended_i = $signed({raw_i, 1'b0}) >>> scale;
+  wire signed [30:0]       extended_q = $signed({raw_q, 1'b0}) >>> scale;
   /* verilator lint_on UNUSEDSIGNAL */
+  wire [16:0]              scaled_i = extended_i[17:1];
+  wire [16:0]              scaled_q = extended_q[17:1];
 
-  // Detect a scaled value outside 16 bits
-  // Raw bits 28 down to 15 + SCALE must all equal the sign, so the range check needs no wide shift.
+  // Detect a scaled value outside 17 bits
+  // Raw bits 28 down to 16 + SCALE must all equal the sign, so the range check needs no wide shift.
   wire [13:0]              range_mask = 14'h3FFF << scale;
-  wire [13:0]              sign_change_i = raw_i[28:15] ^ {14{raw_i[29]}};
-  wire [13:0]              sign_change_q = raw_q[28:15] ^ {14{raw_q[29]}};
-  wire                     result_overflow = |((sign_change_i | sign_change_q) & range_mask);
+  wire                     beyond_i = |((raw_i[28:16] ^ {13{raw_i[29]}}) & range_mask[12:0]);
+  wire                     beyond_q = |((raw_q[28:16] ^ {13{raw_q[29]}}) & range_mask[12:0]);
+
+  // Round half to even
+  // The sticky bits lie below the guard bit, raw bit SCALE - 1, and their mask is the range mask
+  // moved down by one. At SCALE 0 the guard bit is the zero shifted in, so nothing is rounded.
+  wire [13:0]              sticky_mask = {scale == 4'd15, ~range_mask[13:1]};
+  wire                     sticky_i = |(raw_i[13:0] & sticky_mask);
+  wire                     sticky_q = |(raw_q[13:0] & sticky_mask);
+  wire                     round_i = extended_i[0] & (sticky_i | scaled_i[0]);
+  wire                     round_q = extended_q[0] & (sticky_q | scaled_q[0]);
+  wire [16:0]              rounded_i = scaled_i + {16'd0, round_i};
+  wire [16:0]              rounded_q = scaled_q + {16'd0, round_q};
+
+  // Saturate where the rounded value leaves 16 bits
+  // The rounding is done in 17 bits because it can bring -32,769 back into range. Only 65,535
+  // wraps there, and it shows as a change of bit 16 against bit 15 like any value out of range.
+  wire                     saturate_i = beyond_i | (rounded_i[16] ^ rounded_i[15]);
+  wire                     saturate_q = beyond_q | (rounded_q[16] ^ rounded_q[15]);
+  wire [15:0]              output_i = saturate_i ? {raw_i[29], {15{~raw_i[29]}}} : rounded_i[15:0];
+  wire [15:0]              output_q = saturate_q ? {raw_q[29], {15{~raw_q[29]}}} : rounded_q[15:0];
+  wire                     result_overflow = saturate_i | saturate_q;
 
   // Gate each queue slot on its own write
   clock_gate u_slot0_gate (
@@ -163,7 +184,7 @@ module east_tx #(
 
   always @(posedge clk) begin
     if (load) begin
-      east_tdata <= {scaled_q[15:0], scaled_i[15:0]};
+      east_tdata <= {output_q, output_i};
       east_tuser <= {lane, head_beam, head_bin};
     end
   end
diff --git a/tb/loksa_bf_model.sv b/tb/loksa_bf_model.sv
index 30b2d12..e6da3da 100644
--- a/tb/loksa_bf_model.sv
+++ b/tb/loksa_bf_model.sv
@@ -216,18 +216,37 @@ package loksa_bf_model_pkg;
       return (bin * tau) & 'hFFFF;
     endfunction
 
-    // truncated output of one accumulator
+    // accumulator / 2^shift rounded to the nearest integer, ties to even
+    function longint rounded(int accumulator, int shift);
+      longint quotient;
+      longint remainder;
+      longint half;
+      quotient = longint'(accumulator) >>> shift;
+      if (shift == 0)
+        return quotient;
+      remainder = longint'(accumulator) - (quotient << shift);
+      half = longint'(1) << (shift - 1);
+      if (remainder > half || (remainder == half && quotient[0]))
+        quotient++;
+      return quotient;
+    endfunction
+
+    // output of one accumulator, rounded and saturated to 16 bits
     function bit [15:0] scaled(int accumulator, int shift);
-      int shifted;
-      shifted = accumulator >>> shift;
-      return shifted[15:0];
+      longint value;
+      value = rounded(accumulator, shift);
+      if (value > 32767)
+        value = 32767;
+      if (value < -32768)
+        value = -32768;
+      return value[15:0];
     endfunction
 
-    // scaled accumulator outside 16 bits, which sets STATUS.OVERFLOW
+    // rounded accumulator outside 16 bits, which saturates and sets STATUS.OVERFLOW
     function bit overflow(int accumulator, int shift);
-      int shifted;
-      shifted = accumulator >>> shift;
-      return shifted < -32768 || shifted > 32767;
+      longint value;
+      value = rounded(accumulator, shift);
+      return value < -32768 || value > 32767;
     endfunction
 
     // STATUS.OVERFLOW for a read served between two times: 0 or 1, or 2 where both are allowed
diff --git a/tb/loksa_bf_tb.sv b/tb/loksa_bf_tb.sv
index df82910..e74ca7b 100644
--- a/tb/loksa_bf_tb.sv
+++ b/tb/loksa_bf_tb.sv
@@ -5,7 +5,7 @@ module loksa_bf_tb;
   import loksa_bf_model_pkg::*;
 
   localparam realtime NEVER = 1.0e18;
-  localparam logic [31:0] ID_VALUE = 32'h4C42_1A03;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0B03;
   localparam int REGION_NONE = 0;
   localparam int REGION_ID = 1;
   localparam int REGION_CTRL = 2;
@@ -43,6 +43,22 @@ module loksa_bf_tb;
     logic    value;
   } flag_read_t;
 
+  typedef struct {
+    longint re;
+    longint im;
+  } gaussian_t;
+
+  // a directed rounding case: exact raw value, or the largest (kind 1) or most negative (kind 2) sum
+  typedef struct {
+    string name;
+    int    scale;
+    bit    on_q;
+    int    kind;
+    int    raw;
+    int    out;
+    bit    flag;
+  } round_case_t;
+
   // design ports
   logic        clk = 1'b0;
   logic        rst_n = 1'b1;
@@ -463,7 +479,7 @@ module loksa_bf_tb;
         if (dr3_active && w.index == 0 && step == 0 && lane == 0 && bin >= 1 && bin <= 3) begin
           dr3_seen++;
           check("dr3_examples", w.acc_i[slot] == dr3_targets[bin - 1] && allowed == (16'h0001 << (bin == 3 ? 0 : 4)) &&
-                data[15:0] === (bin == 3 ? 16'h9C40 : 16'h0001),
+                data[15:0] === (bin == 3 ? 16'h7FFF : (bin == 1 ? 16'h0002 : 16'h0001)),
                 $sformatf("bin %0d beam 0: accumulator %0d, SCALE set %h, I out %h", bin, w.acc_i[slot], allowed,
                           data[15:0]));
         end
@@ -1333,6 +1349,270 @@ module loksa_bf_tb;
       check("overflow_after_reset", status[2] === 1'b0, $sformatf("STATUS %h after a core reset", status));
     endtask
 
+    // Gaussian integer arithmetic for sums of samples times phasors
+    function automatic gaussian_t g_make(longint re, longint im);
+      gaussian_t value;
+      value.re = re;
+      value.im = im;
+      return value;
+    endfunction
+
+    function automatic gaussian_t g_mul(gaussian_t a, gaussian_t b);
+      return g_make(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
+    endfunction
+
+    function automatic gaussian_t g_sub(gaussian_t a, gaussian_t b);
+      return g_make(a.re - b.re, a.im - b.im);
+    endfunction
+
+    function automatic longint nearest(longint numerator, longint denominator);
+      if (numerator >= 0)
+        return (2 * numerator + denominator) / (2 * denominator);
+      return -((-2 * numerator + denominator) / (2 * denominator));
+    endfunction
+
+    function automatic gaussian_t g_quotient(gaussian_t a, gaussian_t b);
+      longint norm;
+      norm = b.re * b.re + b.im * b.im;
+      return g_make(nearest(a.re * b.re + a.im * b.im, norm), nearest(a.im * b.re - a.re * b.im, norm));
+    endfunction
+
+    // sample sums alpha and beta of two channel groups with alpha z1 + beta z2 = target, both small
+    function automatic bit solve_sums(gaussian_t z1, gaussian_t z2, gaussian_t target, output gaussian_t alpha,
+                                      output gaussian_t beta);
+      gaussian_t r0;
+      gaussian_t r1;
+      gaussian_t s0;
+      gaussian_t s1;
+      gaussian_t t0;
+      gaussian_t t1;
+      gaussian_t q;
+      gaussian_t next;
+      gaussian_t unit_target;
+      r0 = z1;
+      r1 = z2;
+      s0 = g_make(1, 0);
+      s1 = g_make(0, 0);
+      t0 = g_make(0, 0);
+      t1 = g_make(1, 0);
+      while (r1.re != 0 || r1.im != 0) begin
+        q = g_quotient(r0, r1);
+        next = g_sub(r0, g_mul(q, r1));
+        r0 = r1;
+        r1 = next;
+        next = g_sub(s0, g_mul(q, s1));
+        s0 = s1;
+        s1 = next;
+        next = g_sub(t0, g_mul(q, t1));
+        t0 = t1;
+        t1 = next;
+      end
+      alpha = g_make(0, 0);
+      beta = g_make(0, 0);
+      if (r0.re * r0.re + r0.im * r0.im != 1)
+        return 0;
+      unit_target = g_mul(target, g_make(r0.re, -r0.im));
+      alpha = g_mul(s0, unit_target);
+      beta = g_mul(t0, unit_target);
+      q = g_quotient(alpha, z2);
+      alpha = g_sub(alpha, g_mul(q, z2));
+      beta = g_make(beta.re + (q.re * z1.re - q.im * z1.im), beta.im + (q.re * z1.im + q.im * z1.re));
+      return alpha.re >= -32768 && alpha.re <= 32752 && alpha.im >= -32768 && alpha.im <= 32752 &&
+             beta.re >= -32768 && beta.re <= 32752 && beta.im >= -32768 && beta.im <= 32752;
+    endfunction
+
+    // one of 16 samples whose sum is total, each 12-bit
+    function automatic int share(longint total, int index);
+      longint base;
+      base = total >= 0 ? total / 16 : -((-total + 15) / 16);
+      return int'(base) + (index < total - 16 * base ? 1 : 0);
+    endfunction
+
+    // sums that drive I or Q of a bin to its largest or most negative value
+    function automatic gaussian_t extreme_sum(gaussian_t z, bit on_q, bit largest);
+      longint high;
+      longint low;
+      high = largest ? 32752 : -32768;
+      low = largest ? -32768 : 32752;
+      if (on_q)
+        return g_make(z.im > 0 ? high : low, z.re > 0 ? high : low);
+      return g_make(z.re > 0 ? high : low, z.im > 0 ? low : high);
+    endfunction
+
+    function automatic void add_case(ref round_case_t cases [$], input string name, int scale, bit on_q, int kind, int raw,
+                                     int out, bit flag);
+      round_case_t item;
+      item.name = name;
+      item.scale = scale;
+      item.on_q = on_q;
+      item.kind = kind;
+      item.raw = raw;
+      item.out = out;
+      item.flag = flag;
+      cases.push_back(item);
+    endfunction
+
+    task automatic run_rounding();
+      localparam bit [31:0] LOW_WORD = 32'h0000_3140;
+      localparam bit [31:0] HIGH_WORD = 32'h0000_1000;
+      round_case_t cases [$];
+      int bin_case [BINS];
+      int bin_scale [BINS];
+      bit placed [$];
+      gaussian_t sums [BINS][2];
+      gaussian_t z1;
+      gaussian_t z2;
+      gaussian_t alpha;
+      gaussian_t beta;
+      int cosine;
+      int sine;
+      int scale;
+      int taken;
+      int n;
+      int channel;
+      logic [31:0] status;
+      logic [31:0] data;
+      bit [31:0] word;
+      bit [15:0] value;
+      bit [15:0] other;
+      bit expected_flag;
+      bit fits;
+
+      // ties, near ties and the 16-bit limits at SCALE 0, 1, 4 and 15
+      add_case(cases, "round_scale0", 0, 0, 0, 32767, 32767, 0);
+      add_case(cases, "round_boundary", 0, 0, 0, 32768, 32767, 1);
+      add_case(cases, "round_scale0", 0, 1, 0, -32768, -32768, 0);
+      add_case(cases, "round_boundary", 0, 1, 0, -32769, -32768, 1);
+      add_case(cases, "round_scale0", 0, 0, 0, 12345, 12345, 0);
+      add_case(cases, "round_scale0", 0, 1, 0, -7, -7, 0);
+      add_case(cases, "round_tie", 1, 1, 0, 3, 2, 0);
+      add_case(cases, "round_tie", 1, 0, 0, 5, 2, 0);
+      add_case(cases, "round_tie", 1, 1, 0, -3, -2, 0);
+      add_case(cases, "round_tie", 1, 0, 0, -5, -2, 0);
+      add_case(cases, "round_boundary", 1, 0, 0, 65534, 32767, 0);
+      add_case(cases, "round_boundary", 1, 1, 0, 65535, 32767, 1);
+      add_case(cases, "round_boundary", 1, 0, 0, -65537, -32768, 0);
+      add_case(cases, "round_boundary", 1, 1, 0, -65538, -32768, 1);
+      add_case(cases, "round_tie", 4, 0, 0, 24, 2, 0);
+      add_case(cases, "round_tie", 4, 1, 0, 40, 2, 0);
+      add_case(cases, "round_tie", 4, 0, 0, -24, -2, 0);
+      add_case(cases, "round_tie", 4, 1, 0, -40, -2, 0);
+      add_case(cases, "round_nearest", 4, 1, 0, 25, 2, 0);
+      add_case(cases, "round_nearest", 4, 0, 0, 23, 1, 0);
+      add_case(cases, "round_nearest", 4, 1, 0, -23, -1, 0);
+      add_case(cases, "round_nearest", 4, 0, 0, -25, -2, 0);
+      add_case(cases, "round_boundary", 4, 1, 0, 524279, 32767, 0);
+      add_case(cases, "round_boundary", 4, 0, 0, 524280, 32767, 1);
+      add_case(cases, "round_boundary", 4, 1, 0, -524296, -32768, 0);
+      add_case(cases, "round_boundary", 4, 0, 0, -524297, -32768, 1);
+      add_case(cases, "round_tie", 15, 0, 0, 49152, 2, 0);
+      add_case(cases, "round_tie", 15, 1, 0, 81920, 2, 0);
+      add_case(cases, "round_tie", 15, 0, 0, -49152, -2, 0);
+      add_case(cases, "round_tie", 15, 1, 0, -81920, -2, 0);
+
+      // the largest and most negative sums at every SCALE, I at even ones and Q at odd ones
+      for (int s = 0; s < 16; s++) begin
+        add_case(cases, s < 14 ? "saturate_extreme" : "round_no_saturation", s, s % 2, 1, 0, 32767, s < 14);
+        add_case(cases, s < 14 ? "saturate_extreme" : "round_no_saturation", s, s % 2, 2, 0, -32768, s < 14);
+      end
+      cases.sort() with (item.scale);
+
+      // place each case on a bin whose two group phasors reach it, in SCALE order
+      power_up(7);
+      load_group_coefficients(LOW_WORD, HIGH_WORD);
+      foreach (cases[k])
+        placed.push_back(0);
+      scale = 0;
+      taken = 0;
+      for (int bin = 0; bin < BINS; bin++) begin
+        model.phasor(model.steering_phase(LOW_WORD, 0, bin), cosine, sine);
+        z1 = g_make(cosine, sine);
+        model.phasor(model.steering_phase(HIGH_WORD, 0, bin), cosine, sine);
+        z2 = g_make(cosine, sine);
+        bin_case[bin] = -1;
+        sums[bin][0] = g_make(0, 0);
+        sums[bin][1] = g_make(0, 0);
+        for (int k = 0; k < cases.size() && bin_case[bin] < 0; k++) begin
+          if (placed[k])
+            continue;
+          if (cases[k].kind == 0) begin
+            fits = solve_sums(z1, z2, cases[k].on_q ? g_make(0, cases[k].raw) : g_make(cases[k].raw, 0), alpha, beta);
+          end else begin
+            alpha = extreme_sum(z1, cases[k].on_q, cases[k].kind == 1);
+            beta = extreme_sum(z2, cases[k].on_q, cases[k].kind == 1);
+            fits = 1;
+          end
+          if (fits) begin
+            bin_case[bin] = k;
+            placed[k] = 1;
+            sums[bin][0] = alpha;
+            sums[bin][1] = beta;
+            scale = cases[k].scale;
+            taken++;
+            $display("progress: bin %0d holds %s of %s at SCALE %0d, raw %0d, sums (%0d, %0d) and (%0d, %0d)", bin, cases[k].name,
+                     cases[k].on_q ? "Q" : "I", cases[k].scale, cases[k].raw, alpha.re, alpha.im, beta.re, beta.im);
+          end
+        end
+        bin_scale[bin] = scale;
+      end
+      check("bench_rounding_cases", taken == cases.size(), $sformatf("%0d of %0d rounding cases placed", taken, cases.size()));
+
+      // samples of each bin, channels 0 to 15 summing to alpha and 16 to 31 to beta
+      for (int p = 0; p < POSITIONS; p++) begin
+        channel = p / BINS;
+        word = 32'h0;
+        word[11:0] = share(sums[p % BINS][channel / 16].re, channel % 16);
+        word[27:16] = share(sums[p % BINS][channel / 16].im, channel % 16);
+        push_sample(0, p, word, p == POSITIONS - 1, 0);
+      end
+
+      // let one bin through at a time, then read and clear the flag and set the next SCALE
+      transfer_logging = 1;
+      start_core(bin_scale[0]);
+      for (int bin = 0; bin < BINS; bin++) begin
+        sink_limit = (bin + 1) * BIN_RESULTS - 1;
+        wait_results(sink_limit, 20000);
+        n = 0;
+        while (east_tvalid !== 1'b1 && n < 2000) begin
+          @(posedge clk);
+          n++;
+        end
+        clk_cycles(2);
+        read_status(status);
+        expected_flag = bin_case[bin] >= 0 ? cases[bin_case[bin]].flag : 1'b0;
+        check("overflow_rounded", status[2] === expected_flag,
+              $sformatf("bin %0d at SCALE %0d: STATUS %h, OVERFLOW %b expected", bin, bin_scale[bin], status, expected_flag));
+        if (status[2] === 1'b1)
+          write(16'h0008, 32'h0000_0004);
+        if (bin < BINS - 1 && bin_scale[bin + 1] != bin_scale[bin])
+          write(16'h0004, 32'h0000_0001 | (bin_scale[bin + 1] << 8));
+      end
+      sink_limit = -1;
+      wait_windows_out(20000);
+      $display("progress: %0d rounding cases sent in one window by cycle %0d", taken, cycle);
+
+      // beam 0 of each bin against the typed outcome
+      for (int bin = 0; bin < BINS; bin++) begin
+        if (bin_case[bin] < 0 || transfer_data.size() <= bin * BIN_RESULTS)
+          continue;
+        data = transfer_data[bin * BIN_RESULTS];
+        value = cases[bin_case[bin]].on_q ? data[31:16] : data[15:0];
+        other = cases[bin_case[bin]].on_q ? data[15:0] : data[31:16];
+        if (cases[bin_case[bin]].kind == 0)
+          check(cases[bin_case[bin]].name, value === cases[bin_case[bin]].out[15:0] && other === 16'h0000,
+                $sformatf("bin %0d: raw %0d at SCALE %0d gave %h, %h expected (other part %h)", bin, cases[bin_case[bin]].raw,
+                          cases[bin_case[bin]].scale, value, cases[bin_case[bin]].out[15:0], other));
+        else if (cases[bin_case[bin]].scale < 14)
+          check(cases[bin_case[bin]].name, value === cases[bin_case[bin]].out[15:0],
+                $sformatf("bin %0d: extreme sum at SCALE %0d gave %h, %h expected", bin, cases[bin_case[bin]].scale, value,
+                          cases[bin_case[bin]].out[15:0]));
+        else
+          check(cases[bin_case[bin]].name, value !== 16'h7FFF && value !== 16'h8000 && value[15] === (cases[bin_case[bin]].kind == 2),
+                $sformatf("bin %0d: extreme sum at SCALE %0d gave %h, no saturation expected", bin, cases[bin_case[bin]].scale, value));
+      end
+      check("bench_rounding_cases", transfer_data.size() == WINDOW_RESULTS, $sformatf("%0d results logged", transfer_data.size()));
+    endtask
+
     task automatic run_workload();
       longint gap;
       longint worst;
@@ -2409,6 +2689,7 @@ module loksa_bf_tb;
       "scale": bench.run_scale();
       "zone": bench.run_zone();
       "overflow": bench.run_overflow();
+      "rounding": bench.run_rounding();
       default: bench.check("test_name", 0, {"unknown run ", test_name});
     endcase
 
