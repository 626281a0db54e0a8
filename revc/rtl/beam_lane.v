// Beam lane

module beam_lane (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         issue_valid,
  input  [8:0]  coef_address,
  input  [5:0]  issue_bin,
  input  [15:0] issue_invr,
  input         sample_valid,
  input         sample_first,
  input         sample_last,
  input  [11:0] sample_i,
  input  [11:0] sample_q,
  input         bank_enable,
  input         bank_write,
  input  [8:0]  bank_address,
  input  [31:0] bank_wdata,
  output [31:0] coef_rdata,
  output        result_valid,
  output [29:0] result_i,
  output [29:0] result_q
);

  wire        lane_clk;
  wire        phase_active;
  wire        table_active;
  wire        mac_active;
  wire [31:0] coefficient;
  wire        phase_valid;
  wire [15:6] phase;
  wire [12:0] cosine;
  wire [12:0] sine;

  // Gate the lane clock
  // The gate stays open while any issue is in flight, so the last product of a step always completes.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue_valid | phase_active | table_active | mac_active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  coef_bank u_coef_bank (
    .clk          (clk),
    .gated_clk    (lane_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_enable  (issue_valid),
    .read_address (coef_address),
    .coefficient  (coefficient),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (coef_rdata)
  );

  phase_unit u_phase_unit (
    .clk         (lane_clk),
    .reset_n     (reset_n),
    .issue_valid (issue_valid),
    .issue_bin   (issue_bin),
    .issue_invr  (issue_invr),
    .coefficient (coefficient),
    .phase_valid (phase_valid),
    .phase       (phase),
    .active      (phase_active)
  );

  phasor_table u_phasor_table (
    .clk         (lane_clk),
    .reset_n     (reset_n),
    .phase_valid (phase_valid),
    .phase       (phase),
    .cosine      (cosine),
    .sine        (sine),
    .active      (table_active)
  );

  complex_mac u_complex_mac (
    .clk          (lane_clk),
    .reset_n      (reset_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .cosine       (cosine),
    .sine         (sine),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q),
    .active       (mac_active)
  );

endmodule
