// Coefficient bank

module coef_bank (
  input             clk,
  input             gated_clk,
  input             reset_n,
  input             scan_en,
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

  // Port 0 for register access, port 1 for the beam steps
  sram_512x32 u_sram (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .enable0  (bank_enable),
    .write0   (bank_write),
    .address0 (bank_address),
    .wdata0   (bank_wdata),
    .rdata0   (bank_rdata),
    .enable1  (read_enable),
    .address1 (read_address),
    .rdata1   (read_data)
  );

  // Capture the read at the macro pins
  // The macro's port 1 clock arrives no later than this register's.
  always @(posedge gated_clk) begin
    coefficient <= read_data;
  end

endmodule
