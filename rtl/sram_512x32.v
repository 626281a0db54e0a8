// 512x32 dual-port SRAM wrapper

module sram_512x32 (
  input         clk,
  input         enable0,
  input         write0,
  input  [8:0]  address0,
  input  [31:0] wdata0,
  output [31:0] rdata0,
  input         enable1,
  input  [8:0]  address1,
  output [31:0] rdata1
);

  // Read data changes after the falling edge and is held only until just
  // after the next rising edge, so every reader captures it at that edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!enable0),
    .web0   (!write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (!enable1),
    .addr1  (address1),
    .dout1  (rdata1)
  );

endmodule
