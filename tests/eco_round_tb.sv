// Unit bench of rev B's rounding and saturation (east_round)
//
// Drives one east_round as east_tx does, from a raw 30-bit accumulator and SCALE, and compares
// result and saturate with the rule of the Loksa-BF specification, section Output rounding:
// acc / 2^SCALE rounded to the nearest integer, ties to even, saturated to -32,768 to 32,767,
// saturate set where the rounded value lies outside that range. At every SCALE it takes values
// around each boundary and tie (each offset by -8 to 8 and by up to two half steps), and random
// values of every size. It counts ties to odd and to even of both signs, saturation at both ends
// and the two edge cases, and fails where a SCALE misses one that it can reach.
`timescale 1ns/1ps

module eco_round_tb;

  logic signed [29:0] raw = '0;
  logic [3:0]         scale = '0;
  wire [15:0]         result;
  wire                saturate_n;
  wire                saturate = ~saturate_n;
  wire signed [29:0]  shifted = raw >>> scale;
  wire [14:0]         range_mask = 15'h7FFF << scale;
  wire [29:0]         shifted_high = raw >> {scale[3:1], 1'b0};
  wire [29:0]         shifted_upper = raw >> {scale[3:2], 2'b00};

  east_round dut (
    .raw_n         (~raw[14:0]),
    .shift_high_n  (~shifted_high[0]),
    .shift_upper_n (~shifted_upper[1]),
    .sign          (raw[29]),
    .sign_change   (raw[28:16] ^ {13{raw[29]}}),
    .scaled        (shifted[15:0]),
    .scale         (scale),
    .range_mask    (range_mask),
    .result        (result),
    .saturate_n    (saturate_n)
  );

  // The rule: rounded quotient, whether it saturates, and what kind of case it is
  typedef enum int {PLAIN, TIE_EVEN_POS, TIE_ODD_POS, TIE_EVEN_NEG, TIE_ODD_NEG, SAT_HIGH, SAT_LOW,
                    EDGE_HIGH, EDGE_LOW, KINDS} kind_t;

  function automatic longint rounded(longint acc, int shift, output kind_t kind);
    longint quotient;
    longint remainder;
    longint half;
    quotient = acc >>> shift;
    kind = PLAIN;
    if (shift != 0) begin
      remainder = acc - (quotient << shift);
      half = longint'(1) << (shift - 1);
      if (remainder == half)
        kind = quotient[0] ? (acc < 0 ? TIE_ODD_NEG : TIE_ODD_POS) : (acc < 0 ? TIE_EVEN_NEG : TIE_EVEN_POS);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient++;
    end
    return quotient;
  endfunction

  int cases = 0;
  int errors = 0;
  int seen [16][KINDS];

  task automatic check_one(longint acc, int shift);
    kind_t  kind;
    longint value;
    longint want;
    bit     want_saturate;
    if (acc < -(longint'(1) << 29) || acc >= (longint'(1) << 29))
      return;
    raw = acc[29:0];
    scale = shift[3:0];
    #1;
    value = rounded(acc, shift, kind);
    want_saturate = value > 32767 || value < -32768;
    want = value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
    if (value == 32768 && (acc >>> shift) == 32767)
      kind = EDGE_HIGH;
    else if (value == -32768 && (acc >>> shift) == -32769)
      kind = EDGE_LOW;
    else if (value > 32767)
      kind = SAT_HIGH;
    else if (value < -32768)
      kind = SAT_LOW;
    seen[shift][kind]++;
    cases++;
    if (result !== want[15:0] || saturate !== want_saturate) begin
      errors++;
      if (errors <= 10)
        $display("round: MISMATCH acc %0d SCALE %0d: result %h saturate %b, rule %h saturate %b", acc, shift,
                 result, saturate, want[15:0], want_saturate);
    end
  endtask

  initial begin
    longint bases [$] = '{0, 1, -1, 2, -2, 3, -3, 32767, 32768, -32768, -32769, 65535, 65536, -65536, -65537,
                          12345, -12345, 16384, -16384};
    for (int shift = 0; shift < 16; shift++) begin
      longint half = shift == 0 ? 0 : longint'(1) << (shift - 1);
      foreach (bases[index])
        for (int offset = -8; offset <= 8; offset++)
          for (int halves = -2; halves <= 2; halves++)
            check_one((bases[index] <<< shift) + offset + halves * half, shift);
      for (int draw = 0; draw < 20000; draw++)
        check_one($signed($urandom) >>> 2, shift);
      for (int draw = 0; draw < 4000; draw++)
        check_one(($signed($urandom) >>> 2) >>> ($urandom % 24), shift);
    end

    // Every SCALE from 1 on has ties of each kind. Saturation needs a quotient of 2^15 or more,
    // which 30 bits reach up to SCALE 13; the edge at the top, 32,767 rounded up, up to SCALE 14,
    // and the one at the bottom, -32,769 rounded up, up to SCALE 13.
    for (int shift = 0; shift < 16; shift++)
      for (int kind = TIE_EVEN_POS; kind < KINDS; kind++) begin
        bit reachable;
        case (kind)
          SAT_HIGH, SAT_LOW: reachable = shift <= 13;
          EDGE_HIGH:         reachable = shift >= 1 && shift <= 14;
          EDGE_LOW:          reachable = shift >= 1 && shift <= 13;
          default:           reachable = shift >= 1;
        endcase
        if (reachable && seen[shift][kind] == 0) begin
          errors++;
          $display("round: SCALE %0d never met case %s", shift, kind_t'(kind).name());
        end
      end
    $display("round: %0d cases, %0d errors", cases, errors);
    if (errors == 0)
      $display("ROUND PASS");
    else
      $display("ROUND FAIL");
    $finish;
  end

endmodule
