// 512x32 dual-port SRAM wrapper with a clock gate on each port

module sram_512x32 (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         enable0,
  input         write0,
  input  [8:0]  address0,
  input  [31:0] wdata0,
  output [31:0] rdata0,
  input         enable1,
  input  [8:0]  address1,
  output [31:0] rdata1
);

  wire port0_clk;
  wire port1_clk;
  reg  selected1;

  // Remember a port 1 select for the edge after it
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      selected1 <= 1'b0;
    else
      selected1 <= enable1;
  end

  // Clock port 0 only at its selects
  // The macros hold no scan state, so the gates take no test enable and scan_en holds them shut:
  // shifting then makes no macro access.
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (enable0 & ~scan_en),
    .test_enable (1'b0),
    .gated_clk   (port0_clk)
  );

  // Clock port 1 at its selects, at the edge after each, and under reset
  // The extra edges let the macro sample its chip select high after every read, so the enable that
  // it last sampled never shows an old read.
  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      ((enable1 | selected1 | ~reset_n) & ~scan_en),
    .test_enable (1'b0),
    .gated_clk   (port1_clk)
  );

  // Read data changes after the falling edge and is held only until just
  // after the next rising edge, so every reader captures it at that edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (!enable0),
    .web0   (!write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (port1_clk),
    .csb1   (!enable1),
    .addr1  (address1),
    .dout1  (rdata1)
  );

endmodule
