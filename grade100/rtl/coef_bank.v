// Coefficient bank

module coef_bank (
  input             clk,
  input             gated_clk,
  input             read_enable,
  input      [8:0]  read_address,
  output reg [31:0] coefficient,
  input             bank_enable,
  input             bank_write,
  input      [8:0]  bank_address,
  input      [31:0] bank_wdata,
  output     [31:0] bank_rdata
);

  wire [31:0] read_data;
  wire [31:0] port0_dout;
  reg         port0_read;
  reg  [31:0] port0_data;

  // Port 0 for register access, port 1 for the beam steps
  sram_512x32 u_sram (
    .clk      (clk),
    .enable0  (bank_enable),
    .write0   (bank_write),
    .address0 (bank_address),
    .wdata0   (bank_wdata),
    .rdata0   (port0_dout),
    .enable1  (read_enable),
    .address1 (read_address),
    .rdata1   (read_data)
  );

  // Capture the read at the macro pins
  // The macro runs on the ungated clock, so its clock arrives no later than this register's.
  always @(posedge gated_clk) begin
    coefficient <= read_data;
  end

  // Capture a port 0 read at the macro pins
  // The word is held only until just after the next rising edge, so it is taken at that edge on
  // the ungated clock and loaded only after a read, never from a write or an idle cycle.
  always @(posedge clk) begin
    port0_read <= bank_enable & ~bank_write;
    if (port0_read)
      port0_data <= port0_dout;
  end

  assign bank_rdata = port0_data;

endmodule
