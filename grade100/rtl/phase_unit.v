// Steering phase pipeline

module phase_unit (
  input              clk,
  input              reset_n,
  input              issue_valid,
  input      [5:0]   issue_bin,
  input      [15:0]  issue_invr,
  input      [31:0]  coefficient,
  output reg         phase_valid,
  output reg [15:6]  phase,
  output             active
);

  reg         address_valid;
  reg  [5:0]  address_bin;
  reg  [15:0] address_invr;
  reg         coefficient_valid;
  reg  [5:0]  coefficient_bin;
  reg  [7:0]  coefficient_one;
  reg  [7:0]  coefficient_two;
  reg  [7:0]  coefficient_negative;
  reg         product_valid;
  reg  [5:0]  product_bin;
  reg  [15:0] product_delay;
  reg  [31:2] product_sum0;
  reg  [31:2] product_carry0;
  reg  [31:5] product_carry1;
  reg         tau_valid;
  reg  [5:0]  tau_bin;
  reg  [15:0] tau;
  reg         scaled_valid;
  reg  [15:4] scaled_sum;
  reg  [15:4] scaled_carry;

  wire signed [15:0] curvature = coefficient[31:16];
  wire        [15:0] delay = coefficient[15:0];
  wire        [16:0] invr_bits = {address_invr, 1'b0};

  // Add three rows into a sum row and a carry row, {carry, sum}
  function [63:0] compress;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    reg   [30:0] majority;
    begin
      majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
      compress = {majority, 1'b0, a ^ b ^ c};
    end
  endfunction

  function [31:0] compress16;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    reg   [14:0] majority;
    begin
      majority = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
      compress16 = {majority, 1'b0, a ^ b ^ c};
    end
  endfunction

  // Recode invR into radix-4 digits, a cycle ahead of the curvature
  reg  [7:0]  digit_one;
  reg  [7:0]  digit_two;
  reg  [7:0]  digit_negative;
  reg  [2:0]  code;
  integer     digit;

  always @* begin
    for (digit = 0; digit < 8; digit = digit + 1) begin
      code = invr_bits[2 * digit +: 3];
      digit_one[digit] = code[1] ^ code[0];
      digit_two[digit] = (code == 3'b011) || (code == 3'b100);
      digit_negative[digit] = code[2];
    end
  end

  // Select the digit multiples of the curvature
  // A negative row is the complement of its multiple. Its +1 goes into the next row, whose low
  // bits are still clear. The top digit of an unsigned invR is 1 exactly when the digit below it
  // is negative, and never negative itself.
  reg  [31:0] rows [0:8];
  reg  [16:0] multiple;
  integer     row;

  always @* begin
    for (row = 0; row < 8; row = row + 1) begin
      multiple = coefficient_one[row] ? {curvature[15], curvature} :
                 coefficient_two[row] ? {curvature, 1'b0} : 17'd0;
      multiple = multiple ^ {17{coefficient_negative[row]}};
      rows[row] = {{15{multiple[16]}}, multiple} << (2 * row);
    end
    rows[8] = coefficient_negative[7] ? {curvature, 16'd0} : 32'd0;
    for (row = 1; row < 9; row = row + 1)
      rows[row][2 * row - 2] = coefficient_negative[row - 1];
  end

  // Reduce the nine rows to three
  // The rows are grouped so that no registered row holds a bit that is always zero. Bits that no
  // carry can leave are not registered either.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] level1_a = compress(rows[0], rows[1], rows[3]);
  wire [63:0] level1_b = compress(rows[2], rows[4], rows[5]);
  wire [63:0] level1_c = compress(rows[6], rows[7], rows[8]);
  wire [63:0] level2_a = compress(level1_a[31:0], level1_b[63:32], level1_c[31:0]);
  wire [63:0] level2_b = compress(level1_a[63:32], level1_b[31:0], level1_c[63:32]);
  wire [63:0] level3 = compress(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  // Bring in the delay as a fourth row and reduce to two
  wire [63:0] level4 = compress({product_sum0, 2'b0}, {product_carry0, 2'b0}, {product_carry1, 5'b0});
  wire [63:0] level5 = compress(level4[31:0], level4[63:32], {product_delay, 16'd0});

  // Form the rows of the bin multiple, modulo 2^16
  wire [15:0] scaled_row0 = tau_bin[0] ? tau : 16'd0;
  wire [15:0] scaled_row1 = tau_bin[1] ? {tau[14:0], 1'b0} : 16'd0;
  wire [15:0] scaled_row2 = tau_bin[2] ? {tau[13:0], 2'b0} : 16'd0;
  wire [15:0] scaled_row3 = tau_bin[3] ? {tau[12:0], 3'b0} : 16'd0;
  wire [15:0] scaled_row4 = tau_bin[4] ? {tau[11:0], 4'b0} : 16'd0;
  wire [15:0] scaled_row5 = tau_bin[5] ? {tau[10:0], 5'b0} : 16'd0;
  wire [31:0] scaled_level1_a = compress16(scaled_row0, scaled_row1, scaled_row2);
  wire [31:0] scaled_level1_b = compress16(scaled_row3, scaled_row4, scaled_row5);
  wire [31:0] scaled_level2 = compress16(scaled_level1_a[15:0], scaled_level1_a[31:16], scaled_level1_b[15:0]);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] scaled_level3 = compress16(scaled_level2[15:0], scaled_level2[31:16], scaled_level1_b[31:16]);
  /* verilator lint_on UNUSEDSIGNAL */

  // Low bits are dropped on purpose
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] steer = level5[31:0] + level5[63:32];
  wire [15:4] scaled = scaled_sum + scaled_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Track valid bits, edge -5 to edge 0
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      coefficient_valid <= 1'b0;
      product_valid <= 1'b0;
      tau_valid <= 1'b0;
      scaled_valid <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      coefficient_valid <= address_valid;
      product_valid <= coefficient_valid;
      tau_valid <= product_valid;
      scaled_valid <= tau_valid;
      phase_valid <= scaled_valid;
    end
  end

  assign active = address_valid | coefficient_valid | product_valid | tau_valid | scaled_valid | phase_valid;

  // Align bin and the invR digits with the coefficient read
  always @(posedge clk) begin
    address_bin <= issue_bin;
    address_invr <= issue_invr;
    coefficient_bin <= address_bin;
    coefficient_one <= digit_one;
    coefficient_two <= digit_two;
    coefficient_negative <= digit_negative;
  end

  // Reduce curvature x invR to three rows
  always @(posedge clk) begin
    product_sum0 <= level3[31:2];
    product_carry0 <= level3[63:34];
    product_carry1 <= level2_b[63:37];
    product_delay <= delay;
    product_bin <= coefficient_bin;
  end

  // Add the delay and keep bits 31:16
  always @(posedge clk) begin
    tau <= steer[31:16];
    tau_bin <= product_bin;
  end

  // Reduce the bin multiple of tau to two rows
  always @(posedge clk) begin
    scaled_sum <= scaled_level3[15:4];
    scaled_carry <= scaled_level3[31:20];
  end

  // Add the rows, keeping the top 10 bits
  always @(posedge clk) begin
    phase <= scaled[15:6];
  end

endmodule
