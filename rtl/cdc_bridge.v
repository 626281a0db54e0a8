// Control bridge, core half

module cdc_bridge (
  input             clk,
  input             reset_n,
  input             core_reset_n,
  input             cross_request,
  input             cross_write,
  input      [15:0] cross_address,
  input      [31:0] cross_wdata,
  output reg        cross_acknowledge,
  output reg        cross_error,
  output reg [31:0] cross_rdata,
  output            request_valid,
  output            request_write,
  output     [15:0] request_address,
  output     [31:0] request_wdata,
  input             response_valid,
  input             response_error,
  input      [31:0] response_rdata
);

  reg  request_third;
  reg  waiting;

  wire request_synced;
  wire fresh;

  // Synchronize the request toggle in three stages
  // One stage more than the bridge reset synchronizer, so an hresetn that clears the
  // AHB toggle always reaches this half as a reset before it can look like a request.
  sync_2ff u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (cross_request),
    .q       (request_synced)
  );

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      request_third <= 1'b0;
    else
      request_third <= request_synced;
  end

  assign fresh = (request_third ^ cross_acknowledge) & ~waiting;
  assign request_valid = fresh & core_reset_n;

  // Pass the held bus
  assign request_write = cross_write;
  assign request_address = cross_address;
  assign request_wdata = cross_wdata;

  // Answer the request
  // While the core is in reset the request is refused at once and nothing is performed.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      cross_acknowledge <= 1'b0;
      cross_error <= 1'b0;
      cross_rdata <= 32'd0;
    end else if (fresh) begin
      if (core_reset_n) begin
        waiting <= 1'b1;
      end else begin
        cross_acknowledge <= ~cross_acknowledge;
        cross_error <= 1'b1;
      end
    end else if (waiting & ~core_reset_n) begin
      waiting <= 1'b0;
      cross_acknowledge <= ~cross_acknowledge;
      cross_error <= 1'b1;
    end else if (waiting & response_valid) begin
      waiting <= 1'b0;
      cross_acknowledge <= ~cross_acknowledge;
      cross_error <= response_error;
      cross_rdata <= response_rdata;
    end
  end

endmodule
