// Complex multiply-accumulate

module complex_mac (
  input                    clk,
  input                    reset_n,
  input                    sample_valid,
  input                    sample_first,
  input                    sample_last,
  input             [11:0] sample_i,
  input             [11:0] sample_q,
  input             [12:0] cosine,
  input             [12:0] sine,
  output reg               result_valid,
  output reg signed [29:0] result_i,
  output reg signed [29:0] result_q,
  output                   active
);

  reg                      input_valid;
  reg                      input_first;
  reg                      input_last;
  reg  signed [11:0]       input_i;
  reg  signed [11:0]       input_q;
  reg                      product_valid;
  reg                      product_first;
  reg                      product_last;
  reg  signed [23:0]       product_ic;
  reg  signed [23:0]       product_qs;
  reg  signed [23:0]       product_is;
  reg  signed [23:0]       product_qc;
  reg                      sum_valid;
  reg                      sum_first;
  reg                      sum_last;
  reg  signed [24:0]       sum_i;
  reg  signed [24:0]       sum_q;

  wire signed [12:0]       phasor_c = cosine;
  wire signed [12:0]       phasor_s = sine;
  wire signed [29:0]       term_i = {{5{sum_i[24]}}, sum_i};
  wire signed [29:0]       term_q = {{5{sum_q[24]}}, sum_q};

  // Track valid bits, edge 3 to edge 6
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
      product_valid <= input_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid & sum_last;
    end
  end

  assign active = input_valid | product_valid | sum_valid | result_valid;

  // Register the broadcast sample
  always @(posedge clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
    input_first <= sample_first;
    input_last <= sample_last;
  end

  // Form the four partial products
  // Every product fits 24 bits because the table peaks at 4095, below 2^12.
  always @(posedge clk) begin
    product_ic <= input_i * phasor_c;
    product_qs <= input_q * phasor_s;
    product_is <= input_i * phasor_s;
    product_qc <= input_q * phasor_c;
    product_first <= input_first;
    product_last <= input_last;
  end

  // Sum the products
  always @(posedge clk) begin
    sum_i <= product_ic - product_qs;
    sum_q <= product_is + product_qc;
    sum_first <= product_first;
    sum_last <= product_last;
  end

  // Accumulate over the channels
  always @(posedge clk) begin
    if (sum_valid) begin
      result_i <= sum_first ? term_i : result_i + term_i;
      result_q <= sum_first ? term_q : result_q + term_q;
    end
  end

endmodule
