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
  reg               [5:0]  input_i_one;
  reg               [5:0]  input_i_two;
  reg               [5:0]  input_i_negative;
  reg               [5:0]  input_q_one;
  reg               [5:0]  input_q_two;
  reg               [5:0]  input_q_negative;
  reg                      product_valid;
  reg                      product_first;
  reg                      product_last;
  reg               [24:0] product_i_sum0;
  reg               [24:1] product_i_carry0;
  reg               [24:1] product_i_sum1;
  reg               [24:5] product_i_carry1;
  reg               [24:0] product_q_sum0;
  reg               [24:1] product_q_carry0;
  reg               [24:1] product_q_sum1;
  reg               [24:5] product_q_carry1;
  reg                      sum_valid;
  reg                      sum_first;
  reg                      sum_last;
  reg  signed       [24:0] sum_i;
  reg  signed       [24:0] sum_q;

  wire signed       [29:0] term_i = {{5{sum_i[24]}}, sum_i};
  wire signed       [29:0] term_q = {{5{sum_q[24]}}, sum_q};

  // Recode a sample into radix-4 digits, {negative, two, one}
  function [17:0] recode;
    input [11:0] sample;
    reg   [12:0] bits;
    reg   [2:0]  code;
    integer      digit;
    begin
      bits = {sample, 1'b0};
      for (digit = 0; digit < 6; digit = digit + 1) begin
        code = bits[2 * digit +: 3];
        recode[digit] = code[1] ^ code[0];
        recode[6 + digit] = (code == 3'b011) || (code == 3'b100);
        recode[12 + digit] = code[2];
      end
    end
  endfunction

  // Add three rows into a sum row and a carry row, {carry, sum}
  function [49:0] compress;
    input [24:0] a;
    input [24:0] b;
    input [24:0] c;
    reg   [23:0] majority;
    begin
      majority = (a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]);
      compress = {majority, 1'b0, a ^ b ^ c};
    end
  endfunction

  // Select the digit multiple of a phasor term and shift it into place
  function [24:0] row;
    input [12:0]  phasor;
    input         one;
    input         two;
    input         negative;
    input integer digit;
    reg   [13:0]  multiple;
    begin
      multiple = one ? {phasor[12], phasor} : two ? {phasor, 1'b0} : 14'd0;
      multiple = multiple ^ {14{negative}};
      row = {{11{multiple[13]}}, multiple} << (2 * digit);
    end
  endfunction

  // Reduce the twelve digit rows of a x b + c x d to four, {carry1, sum1, carry0, sum0}
  // A negative row is the complement of its multiple. Its +1 goes into the next row of the same
  // product, whose low bits are still clear, and those of both top rows form a thirteenth row.
  // The second product is subtracted by inverting the signs of its digits. The rows are grouped
  // so that no registered row holds a bit that is always zero.
  function [99:0] reduce;
    input [12:0] first;
    input [17:0] first_digits;
    input [12:0] second;
    input [17:0] second_digits;
    input        subtract;
    reg   [5:0]  first_negative;
    reg   [5:0]  second_negative;
    reg   [24:0] rows [0:12];
    reg   [49:0] level1 [0:3];
    reg   [49:0] level2 [0:2];
    reg   [49:0] level3 [0:1];
    integer      digit;
    begin
      first_negative = first_digits[17:12];
      second_negative = second_digits[17:12] ^ {6{subtract}};
      for (digit = 0; digit < 6; digit = digit + 1) begin
        rows[digit] = row(first, first_digits[digit], first_digits[6 + digit], first_negative[digit], digit);
        rows[6 + digit] = row(second, second_digits[digit], second_digits[6 + digit], second_negative[digit], digit);
      end
      for (digit = 1; digit < 6; digit = digit + 1) begin
        rows[digit][2 * digit - 2] = first_negative[digit - 1];
        rows[6 + digit][2 * digit - 2] = second_negative[digit - 1];
      end
      rows[12] = {13'd0, first_negative[5] & second_negative[5], first_negative[5] ^ second_negative[5], 10'd0};

      level1[0] = compress(rows[0], rows[1], rows[2]);
      level1[1] = compress(rows[3], rows[4], rows[5]);
      level1[2] = compress(rows[6], rows[7], rows[8]);
      level1[3] = compress(rows[9], rows[10], rows[11]);
      level2[0] = compress(level1[0][24:0], level1[0][49:25], level1[1][24:0]);
      level2[1] = compress(level1[1][49:25], level1[2][24:0], level1[3][24:0]);
      level2[2] = compress(level1[2][49:25], level1[3][49:25], rows[12]);
      level3[0] = compress(level2[0][24:0], level2[1][24:0], level2[1][49:25]);
      level3[1] = compress(level2[0][49:25], level2[2][24:0], level2[2][49:25]);
      reduce = {level3[1], level3[0]};
    end
  endfunction

  wire [17:0] digits_i = recode(sample_i);
  wire [17:0] digits_q = recode(sample_q);

  // The low bits that are always zero are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  wire [99:0] rows_i = reduce(cosine, {input_i_negative, input_i_two, input_i_one},
                              sine, {input_q_negative, input_q_two, input_q_one}, 1'b1);
  wire [99:0] rows_q = reduce(sine, {input_i_negative, input_i_two, input_i_one},
                              cosine, {input_q_negative, input_q_two, input_q_one}, 1'b0);
  /* verilator lint_on UNUSEDSIGNAL */

  wire [49:0] merge_i = compress(product_i_sum0, {product_i_carry0, 1'b0}, {product_i_sum1, 1'b0});
  wire [49:0] merge_q = compress(product_q_sum0, {product_q_carry0, 1'b0}, {product_q_sum1, 1'b0});
  wire [49:0] final_i = compress(merge_i[24:0], merge_i[49:25], {product_i_carry1, 5'b0});
  wire [49:0] final_q = compress(merge_q[24:0], merge_q[49:25], {product_q_carry1, 5'b0});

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

  // Register the broadcast sample as radix-4 digits
  always @(posedge clk) begin
    {input_i_negative, input_i_two, input_i_one} <= digits_i;
    {input_q_negative, input_q_two, input_q_one} <= digits_q;
    input_first <= sample_first;
    input_last <= sample_last;
  end

  // Reduce ic - qs and is + qc to four rows each
  // Every sum fits 25 bits for any phasor, so the products are never cut to 24 bits.
  always @(posedge clk) begin
    product_i_sum0 <= rows_i[24:0];
    product_i_carry0 <= rows_i[49:26];
    product_i_sum1 <= rows_i[74:51];
    product_i_carry1 <= rows_i[99:80];
    product_q_sum0 <= rows_q[24:0];
    product_q_carry0 <= rows_q[49:26];
    product_q_sum1 <= rows_q[74:51];
    product_q_carry1 <= rows_q[99:80];
    product_first <= input_first;
    product_last <= input_last;
  end

  // Sum the rows
  always @(posedge clk) begin
    sum_i <= final_i[24:0] + final_i[49:25];
    sum_q <= final_q[24:0] + final_q[49:25];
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
