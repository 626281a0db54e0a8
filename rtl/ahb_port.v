// AHB-Lite slave port

module ahb_port (
  input             hclk,
  input             hresetn,
  input             hsel,
  input             hready,
  input             hwrite,
  input      [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input      [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  output reg        hreadyout,
  output reg        hresp,
  output reg [31:0] hrdata,
  output reg        cross_request,
  output reg        cross_write,
  output reg [15:0] cross_address,
  output reg [31:0] cross_wdata,
  input             cross_acknowledge,
  input             cross_error,
  input      [31:0] cross_rdata
);

  reg        first_cycle;
  reg        waiting;
  reg  [2:0] transfer_size;

  wire       address_phase;
  wire       acknowledge_synced;
  wire       acknowledged;
  wire       local_error;
  wire       error_first;
  wire       hold_low;

  assign address_phase = hsel & htrans[1] & hready;

  // Synchronize the acknowledge toggle
  sync_2ff u_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (cross_acknowledge),
    .q       (acknowledge_synced)
  );

  assign acknowledged = waiting & (acknowledge_synced == cross_request);
  assign local_error = (transfer_size != 3'b010) | (cross_address[1:0] != 2'b00);
  assign error_first = hresp & ~hreadyout;
  assign hold_low = first_cycle | (waiting & ~(acknowledged & ~cross_error));

  // Hold the request bus
  // These flops have no reset, so a request already seen by the core keeps its value through hresetn.
  always @(posedge hclk) begin
    if (address_phase) begin
      cross_address <= haddr;
      cross_write <= hwrite;
    end
  end

  always @(posedge hclk) begin
    if (first_cycle)
      cross_wdata <= hwdata;
  end

  // Sample the transfer size
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      transfer_size <= 3'd0;
    else if (address_phase)
      transfer_size <= hsize;
  end

  // Data phase sequence
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      first_cycle <= 1'b0;
      waiting <= 1'b0;
      cross_request <= 1'b0;
    end else begin
      first_cycle <= address_phase;
      if (first_cycle & ~local_error) begin
        waiting <= 1'b1;
        cross_request <= ~cross_request;
      end else if (acknowledged) begin
        waiting <= 1'b0;
      end
    end
  end

  // Response flops
  // Hreadyout takes the address phase decode through one gate, so it is low in the first data-phase cycle.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      hreadyout <= ~(address_phase | hold_low);
      hresp <= (first_cycle & local_error) | (acknowledged & cross_error) | error_first;
      if (acknowledged & ~cross_error)
        hrdata <= cross_rdata;
    end
  end

endmodule
