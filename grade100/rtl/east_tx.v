// East stream transmitter

module east_tx #(
  parameter integer LANES = 3
) (
  input                     clk,
  input                     reset_n,
  input                     scan_en,
  input                     result_valid,
  input  [LANES * 30 - 1:0] result_i,
  input  [LANES * 30 - 1:0] result_q,
  input  [3:0]              step_beam,
  input  [5:0]              step_bin,
  input                     step_window_last,
  input  [3:0]              scale,
  input                     east_tready,
  output reg                east_tvalid,
  output reg [31:0]         east_tdata,
  output reg [11:0]         east_tuser,
  output reg                east_tlast,
  output reg                credit_return,
  output reg                window_sent
);

  localparam integer LAST_INDEX = LANES - 1;
  localparam [1:0] LAST_LANE = LAST_INDEX[1:0];

  wire                     slot0_clk;
  wire                     slot1_clk;
  reg  [LANES * 30 - 1:0]  slot0_i;
  reg  [LANES * 30 - 1:0]  slot0_q;
  reg  [3:0]               slot0_beam;
  reg  [5:0]               slot0_bin;
  reg                      slot0_last;
  reg  [LANES * 30 - 1:0]  slot1_i;
  reg  [LANES * 30 - 1:0]  slot1_q;
  reg  [3:0]               slot1_beam;
  reg  [5:0]               slot1_bin;
  reg                      slot1_last;
  reg  [1:0]               slot_valid;
  reg                      write_slot;
  reg                      read_slot;
  reg  [1:0]               lane;

  // Load the port register whenever it is empty or being taken
  // east_tready arrives 4.7 ns into the cycle, so it only selects between two values made from
  // registers, in the last gate ahead of every flop that it steers. The values are kept nets,
  // because synthesis would otherwise merge them and move east_tready to the front of the logic.
  (* keep *) wire          head_valid = read_slot ? slot_valid[1] : slot_valid[0];
  (* keep *) wire          load_held = head_valid & ~east_tvalid;
  wire                     load = (east_tready & head_valid) | load_held;
  wire                     head_done = lane == LAST_LANE;

  // Select the head slot
  wire [LANES * 30 - 1:0]  head_i = read_slot ? slot1_i : slot0_i;
  wire [LANES * 30 - 1:0]  head_q = read_slot ? slot1_q : slot0_q;
  wire [3:0]               head_beam = read_slot ? slot1_beam : slot0_beam;
  wire [5:0]               head_bin = read_slot ? slot1_bin : slot0_bin;
  wire                     head_last = read_slot ? slot1_last : slot0_last;
  reg  signed [29:0]       raw_i;
  reg  signed [29:0]       raw_q;
  integer                  index;

  // Form the queue's next state for east_tready high and low
  wire [1:0]               head_slot = {read_slot, ~read_slot};
  wire [1:0]               filled = {result_valid & write_slot, result_valid & ~write_slot};
  wire                     pop_ready = head_valid & head_done;
  wire                     pop_held = load_held & head_done;
  wire [1:0]               lane_step = head_done ? 2'd0 : lane + 2'd1;
  wire                     tlast_load = head_last & head_done;
  (* keep *) wire [1:0]    valid_ready = filled | (slot_valid & ~({2{pop_ready}} & head_slot));
  (* keep *) wire [1:0]    valid_held = filled | (slot_valid & ~({2{pop_held}} & head_slot));
  (* keep *) wire          read_ready = read_slot ^ pop_ready;
  (* keep *) wire          read_held = read_slot ^ pop_held;
  (* keep *) wire [1:0]    lane_ready = head_valid ? lane_step : lane;
  (* keep *) wire [1:0]    lane_held = load_held ? lane_step : lane;
  (* keep *) wire          tlast_ready = head_valid ? tlast_load : east_tlast;
  (* keep *) wire          tlast_held = load_held ? tlast_load : east_tlast;

  // Select the lane, leaving an unused lane number at zero
  always @(*) begin
    raw_i = 30'd0;
    raw_q = 30'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      if (lane == index[1:0]) begin
        raw_i = head_i[index * 30 +: 30];
        raw_q = head_q[index * 30 +: 30];
      end
    end
  end

  // Scale and truncate
  // The output format is made only here, from the raw sums, so that a change of rounding touches one copy.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [29:0]       scaled_i = raw_i >>> scale;
  wire signed [29:0]       scaled_q = raw_q >>> scale;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gate each queue slot on its own write
  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (result_valid & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (result_valid & write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  // Store the raw results of one beam step
  always @(posedge slot0_clk) begin
    slot0_i <= result_i;
    slot0_q <= result_q;
    slot0_beam <= step_beam;
    slot0_bin <= step_bin;
    slot0_last <= step_window_last;
  end

  always @(posedge slot1_clk) begin
    slot1_i <= result_i;
    slot1_q <= result_q;
    slot1_beam <= step_beam;
    slot1_bin <= step_bin;
    slot1_last <= step_window_last;
  end

  // Fill and drain the queue
  // The sequencer's credits keep a slot free for every step it starts, so a write never meets a full slot.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      lane <= 2'd0;
    end else begin
      if (result_valid) begin
        write_slot <= ~write_slot;
      end
      slot_valid <= east_tready ? valid_ready : valid_held;
      lane <= east_tready ? lane_ready : lane_held;
      read_slot <= east_tready ? read_ready : read_held;
    end
  end

  // Drive the east port register
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      east_tvalid <= 1'b0;
      east_tlast <= 1'b0;
    end else begin
      east_tvalid <= head_valid | (east_tvalid & ~east_tready);
      east_tlast <= east_tready ? tlast_ready : tlast_held;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      east_tdata <= {scaled_q[15:0], scaled_i[15:0]};
      east_tuser <= {lane, head_beam, head_bin};
    end
  end

  // Report moved results and finished windows
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      window_sent <= 1'b0;
    end else begin
      credit_return <= load;
      window_sent <= east_tvalid & east_tready & east_tlast;
    end
  end

endmodule
