// Reset synchronizer

module reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out
);

  reg first_stage;
  reg second_stage;

  // Sample the raw reset on plain flops
  // Both assertion and release then follow clk, so clk must run during reset.
  always @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Bypass in test mode so that the tester drives the reset
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
