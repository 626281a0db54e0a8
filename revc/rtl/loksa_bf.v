// Loksa-BF beamformer top

module loksa_bf #(
  parameter LANES = 3
) (
  input         clk,
  input         rst_n,
  input         west_tvalid,
  output        west_tready,
  input  [31:0] west_tdata,
  input  [14:0] west_tuser,
  input         west_tlast,
  output        east_tvalid,
  input         east_tready,
  output [31:0] east_tdata,
  output [11:0] east_tuser,
  output        east_tlast,
  input         hclk,
  // verilator lint_off SYNCASYNCNET
  input         hresetn,
  // verilator lint_on SYNCASYNCNET
  input         hsel,
  input         hready,
  input         hwrite,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  output        hreadyout,
  output        hresp,
  output [31:0] hrdata,
  input         scan_en,
  input         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [7:0]  scan_out
);

  localparam LAST_LANE_EDGE = LANES + 8;
  localparam integer LAST_LANE_FIRST_BEAM = 16 * (LANES - 1);
  localparam [5:0] LAST_LANE_BEAM = LAST_LANE_FIRST_BEAM[5:0];

  // Resets
  // verilator lint_off SYNCASYNCNET
  wire                  core_reset_n;
  // verilator lint_on SYNCASYNCNET
  wire                  bridge_reset_n;

  // West receiver to writer
  wire                  head_valid;
  wire [11:0]           head_i;
  wire [11:0]           head_q;
  wire [14:0]           head_user;
  wire                  head_last;
  wire                  head_pop;

  // Writer
  wire                  write_valid;
  wire [10:0]           write_address;
  wire [23:0]           write_data;
  wire [1:0]            writer_window;
  wire [10:0]           writer_position;
  wire                  writer_open;
  wire [7:0]            zone_store;
  wire                  seq_error;

  // Sequencer
  wire [3:0]            zone_index;
  wire                  issue_valid;
  wire [8:0]            coef_address;
  wire [5:0]            issue_bin;
  wire [15:0]           issue_invr;
  wire                  read_valid;
  wire [10:0]           read_address;
  wire                  read_first;
  wire                  read_last;
  wire [3:0]            step_beam;
  wire [5:0]            step_bin;
  wire                  step_window_last;
  wire [7:0]            freed_bins;

  // Corner-turn buffer
  wire [127:0]          turn_rdata;
  wire                  sample_valid;
  wire                  sample_first;
  wire                  sample_last;
  wire [11:0]           sample_i;
  wire [11:0]           sample_q;

  // Lanes and east transmitter
  wire [LANES*32-1:0]   coef_rdata;
  wire [LANES-1:0]      result_valid;
  wire [LANES*30-1:0]   result_i;
  wire [LANES*30-1:0]   result_q;
  wire                  credit_return;
  wire                  window_sent;

  // Control
  wire                  cross_request;
  wire                  cross_write;
  wire [15:0]           cross_address;
  wire [31:0]           cross_wdata;
  wire                  cross_acknowledge;
  wire                  cross_error;
  wire [31:0]           cross_rdata;
  wire                  request_valid;
  wire                  request_write;
  wire [15:0]           request_address;
  wire [31:0]           request_wdata;
  wire                  response_valid;
  wire                  response_error;
  wire [31:0]           response_rdata;
  wire                  run;
  wire                  flush;
  wire [3:0]            scale;
  wire [15:0]           zone_invr;
  wire                  busy;
  wire [LANES+3:0]      bank_enable;
  wire                  bank_write;
  wire [8:0]            bank_address;
  wire [31:0]           bank_wdata;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_bridge_reset (
    .clk         (clk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (bridge_reset_n)
  );

  // West stream and corner-turn writer
  west_rx u_west_rx (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .west_tvalid (west_tvalid),
    .west_tready (west_tready),
    .west_tdata  (west_tdata),
    .west_tuser  (west_tuser),
    .west_tlast  (west_tlast),
    .head_valid  (head_valid),
    .head_i      (head_i),
    .head_q      (head_q),
    .head_user   (head_user),
    .head_last   (head_last),
    .head_pop    (head_pop)
  );

  turn_writer u_turn_writer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .head_valid      (head_valid),
    .head_i          (head_i),
    .head_q          (head_q),
    .head_user       (head_user),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .run             (run),
    .flush           (flush),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .freed_bins      (freed_bins),
    .writer_window   (writer_window),
    .writer_position (writer_position),
    .writer_open     (writer_open),
    .zone_store      (zone_store),
    .seq_error       (seq_error)
  );

  // Corner-turn buffer
  turn_buffer u_turn_buffer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_first    (read_first),
    .read_last     (read_last),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .bank_enable   (bank_enable[3:0]),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_wdata    (bank_wdata),
    .turn_rdata    (turn_rdata),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .sample_i      (sample_i),
    .sample_q      (sample_q)
  );

  // Sequencer
  beam_sequencer #(
    .LANES (LANES)
  ) u_beam_sequencer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .writer_window    (writer_window),
    .writer_position  (writer_position),
    .zone_store       (zone_store),
    .zone_invr        (zone_invr),
    .zone_index       (zone_index),
    .credit_return    (credit_return),
    .issue_valid      (issue_valid),
    .coef_address     (coef_address),
    .issue_bin        (issue_bin),
    .issue_invr       (issue_invr),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_first       (read_first),
    .read_last        (read_last),
    .step_beam        (step_beam),
    .step_bin         (step_bin),
    .step_window_last (step_window_last),
    .freed_bins       (freed_bins)
  );

  // Beam lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      beam_lane u_beam_lane (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .coef_address (coef_address),
        .issue_bin    (issue_bin),
        .issue_invr   (issue_invr),
        .sample_valid (sample_valid),
        .sample_first (sample_first),
        .sample_last  (sample_last),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .bank_enable  (bank_enable[4 + lane]),
        .bank_write   (bank_write),
        .bank_address (bank_address),
        .bank_wdata   (bank_wdata),
        .coef_rdata   (coef_rdata[lane*32 +: 32]),
        .result_valid (result_valid[lane]),
        .result_i     (result_i[lane*30 +: 30]),
        .result_q     (result_q[lane*30 +: 30])
      );
    end
  endgenerate

  // East transmitter
  east_tx #(
    .LANES (LANES)
  ) u_east_tx (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid[0]),
    .result_i         (result_i),
    .result_q         (result_q),
    .step_beam        (step_beam),
    .step_bin         (step_bin),
    .step_window_last (step_window_last),
    .scale            (scale),
    .east_tready      (east_tready),
    .east_tvalid      (east_tvalid),
    .east_tdata       (east_tdata),
    .east_tuser       (east_tuser),
    .east_tlast       (east_tlast),
    .credit_return    (credit_return),
    .window_sent      (window_sent)
  );

  // AHB port and bridge
  ahb_port u_ahb_port (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .hready            (hready),
    .hwrite            (hwrite),
    .haddr             (haddr),
    .htrans            (htrans),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_error       (cross_error),
    .cross_rdata       (cross_rdata)
  );

  cdc_bridge u_cdc_bridge (
    .clk               (clk),
    .reset_n           (bridge_reset_n),
    .core_reset_n      (core_reset_n),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_error       (cross_error),
    .cross_rdata       (cross_rdata),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  // Registers
  assign busy = run | writer_open | (freed_bins != {writer_window, 6'd0});

  control_regs #(
    .LANES (LANES)
  ) u_control_regs (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .run             (run),
    .flush           (flush),
    .scale           (scale),
    .zone_index      (zone_index),
    .zone_invr       (zone_invr),
    .busy            (busy),
    .seq_error       (seq_error),
    .window_sent     (window_sent),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_wdata      (bank_wdata),
    .turn_rdata      (turn_rdata),
    .coef_rdata      (coef_rdata)
  );

  // Simulation checks
  // Synthesis and the equivalence check skip this part, since it holds a flag of its own. The
  // checks start once core_reset_n has been low at a clk edge and then run while rst_n and
  // core_reset_n are both high, so that the start state is never judged. rst_n can stay high
  // for some edges at power-up, and the synchronizer then releases the core before any reset.
`ifndef SYNTHESIS
  reg core_reset_seen = 1'b0;

  always @(posedge clk)
    if (!core_reset_n)
      core_reset_seen <= 1'b1;

  wire checks_live = rst_n & core_reset_n & core_reset_seen;

  // Check that both corner-turn ports never meet on one address
  wire [3:0] turn_enable = bank_enable[3:0];

  always @(posedge clk) begin
    if (checks_live & read_valid & write_valid)
      assert (write_address != read_address);
    if (checks_live & read_valid & bank_write & turn_enable[read_address[10:9]])
      assert (bank_address != read_address[8:0]);
  end

  // Check that the lanes run in step
  always @(posedge clk) begin
    if (checks_live)
      assert (result_valid == {LANES{result_valid[0]}});
  end

  // Check the latency bound
  // The check starts only where no earlier result waits in east_tx: east_tready is high in
  // the two cycles before the read of channel 31 enters the macro, and no credit returns in
  // the last of them.
  // verilator lint_off TICKCOUNT
  always @(posedge clk) begin
    if ($past(checks_live & read_valid & read_last & east_tready & ~credit_return, LAST_LANE_EDGE)
        & $past(east_tready, LAST_LANE_EDGE + 1)
        & checks_live & east_tready
        & $past(checks_live & east_tready, 1)
        & $past(checks_live & east_tready, 2)
        & $past(checks_live & east_tready, 3)
        & $past(checks_live & east_tready, 4)
        & $past(checks_live & east_tready, 5)
        & $past(checks_live & east_tready, 6)
        & $past(checks_live & east_tready, 7)
        & $past(checks_live & east_tready, 8)
        & $past(checks_live & east_tready, 9)
        & $past(checks_live & east_tready, 10))
      assert (east_tvalid & (east_tuser == {LAST_LANE_BEAM + {2'd0, step_beam}, step_bin}) & (east_tlast == step_window_last));
  end
  // verilator lint_on TICKCOUNT
`endif

endmodule
