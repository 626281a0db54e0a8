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
  reg  [15:0] coefficient_invr;
  reg         product_valid;
  reg  [5:0]  product_bin;
  reg  [15:0] product_delay;
  reg  [23:0] product_high;
  reg  [15:0] product_low;
  reg         focus_valid;
  reg  [5:0]  focus_bin;
  reg  [15:0] focus_delay;
  reg  [15:0] focus;
  reg         tau_valid;
  reg  [5:0]  tau_bin;
  reg  [15:0] tau;

  wire signed [15:0] curvature = coefficient[31:16];
  wire        [15:0] delay = coefficient[15:0];
  wire signed [8:0]  invr_high = {1'b0, coefficient_invr[15:8]};
  wire signed [8:0]  invr_low = {1'b0, coefficient_invr[7:0]};
  wire signed [23:0] partial_high = curvature * invr_high;

  // Low product bits are dropped on purpose
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [23:0] partial_low = curvature * invr_low;
  wire        [23:0] focus_sum = product_high + {{8{product_low[15]}}, product_low};
  wire        [15:0] bin_product = tau_bin * tau;
  /* verilator lint_on UNUSEDSIGNAL */

  // Track valid bits, edge -5 to edge 0
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      coefficient_valid <= 1'b0;
      product_valid <= 1'b0;
      focus_valid <= 1'b0;
      tau_valid <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      coefficient_valid <= address_valid;
      product_valid <= coefficient_valid;
      focus_valid <= product_valid;
      tau_valid <= focus_valid;
      phase_valid <= tau_valid;
    end
  end

  assign active = address_valid | coefficient_valid | product_valid | focus_valid | tau_valid | phase_valid;

  // Align bin and invR with the coefficient read
  always @(posedge clk) begin
    address_bin <= issue_bin;
    address_invr <= issue_invr;
    coefficient_bin <= address_bin;
    coefficient_invr <= address_invr;
  end

  // Multiply curvature by invR in two halves
  // Bits 7:0 of the low half never reach bit 16 of the product, so they are dropped.
  always @(posedge clk) begin
    product_high <= partial_high;
    product_low <= partial_low[23:8];
    product_delay <= delay;
    product_bin <= coefficient_bin;
  end

  // Add the halves, keeping product bits 31:16
  always @(posedge clk) begin
    focus <= focus_sum[23:8];
    focus_delay <= product_delay;
    focus_bin <= product_bin;
  end

  // Add the far-field delay
  always @(posedge clk) begin
    tau <= focus_delay + focus;
    tau_bin <= focus_bin;
  end

  // Multiply by the bin, modulo 2^16
  always @(posedge clk) begin
    phase <= bin_product[15:6];
  end

endmodule
