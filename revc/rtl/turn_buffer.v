// Corner-turn buffer

module turn_buffer (
  input              clk,
  input              reset_n,
  input              scan_en,
  input              read_valid,
  input      [10:0]  read_address,
  input              read_first,
  input              read_last,
  input              write_valid,
  input      [10:0]  write_address,
  input      [23:0]  write_data,
  input      [3:0]   bank_enable,
  input              bank_write,
  input      [8:0]   bank_address,
  input      [31:0]  bank_wdata,
  output     [127:0] turn_rdata,
  output reg         sample_valid,
  output reg         sample_first,
  output reg         sample_last,
  output reg [11:0]  sample_i,
  output reg [11:0]  sample_q
);

  reg         address_valid;
  reg  [1:0]  address_bank;
  reg         address_first;
  reg         address_last;
  reg         capture_valid;
  reg  [1:0]  capture_bank;
  reg         capture_first;
  reg         capture_last;
  reg  [23:0] capture [0:3];
  wire [31:0] read_data [0:3];
  wire [31:0] write_word = {4'b0, write_data[23:12], 4'b0, write_data[11:0]};

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire writer_selected = write_valid & (write_address[10:9] == bank);
      wire reader_selected = read_valid & (read_address[10:9] == bank);

      // Give register access priority on port 0
      sram_512x32 u_sram (
        .clk      (clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .enable0  (bank_enable[bank] | writer_selected),
        .write0   (bank_enable[bank] ? bank_write : 1'b1),
        .address0 (bank_enable[bank] ? bank_address : write_address[8:0]),
        .wdata0   (bank_enable[bank] ? bank_wdata : write_word),
        .rdata0   (turn_rdata[32 * bank +: 32]),
        .enable1  (reader_selected),
        .address1 (read_address[8:0]),
        .rdata1   (read_data[bank])
      );

      // Capture the read at the bank pins
      always @(posedge clk) begin
        capture[bank] <= {read_data[bank][27:16], read_data[bank][11:0]};
      end
    end
  endgenerate

  // Follow the read through the banks
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      capture_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      address_valid <= read_valid;
      capture_valid <= address_valid;
      sample_valid <= capture_valid;
    end
  end

  always @(posedge clk) begin
    address_bank <= read_address[10:9];
    address_first <= read_first;
    address_last <= read_last;
    capture_bank <= address_bank;
    capture_first <= address_first;
    capture_last <= address_last;
  end

  // Select the bank into the broadcast register
  always @(posedge clk) begin
    sample_q <= capture[capture_bank][23:12];
    sample_i <= capture[capture_bank][11:0];
    sample_first <= capture_first;
    sample_last <= capture_last;
  end

endmodule
