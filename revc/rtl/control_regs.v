// Control and status registers

module control_regs #(
  parameter LANES = 3
) (
  input                      clk,
  input                      reset_n,
  input                      scan_en,
  input                      request_valid,
  input                      request_write,
  // verilator lint_off UNUSEDSIGNAL
  input      [15:0]          request_address,
  input      [31:0]          request_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg                 response_valid,
  output reg                 response_error,
  output reg [31:0]          response_rdata,
  output reg                 run,
  output reg                 flush,
  output reg [3:0]           scale,
  input      [3:0]           zone_index,
  output     [15:0]          zone_invr,
  input                      busy,
  input                      seq_error,
  input                      window_sent,
  output reg [LANES+3:0]     bank_enable,
  output reg                 bank_write,
  output reg [8:0]           bank_address,
  output reg [31:0]          bank_wdata,
  input      [127:0]         turn_rdata,
  input      [LANES*32-1:0]  coef_rdata
);

  localparam integer LANE_NUMBER = LANES;
  localparam [7:0]  LANE_COUNT = LANE_NUMBER[7:0];
  localparam [7:0]  REVISION = 8'h0C;

  reg         sequence_error;
  reg  [15:0] windows;
  reg  [2:0]  bank_index;
  reg         bank_wait;
  reg  [31:0] register_data;
  reg  [31:0] bank_data;

  wire [13:0] word;
  wire        select_id;
  wire        select_ctrl;
  wire        select_status;
  wire        select_zone;
  wire        select_turn;
  wire        select_coef;
  wire        register_hit;
  wire        bank_allowed;
  wire        write_request;
  wire        ctrl_load;
  wire        ctrl_clock;
  wire [15:0] zone_load;
  wire [255:0] zone_table;
  wire [LANES+3:0] bank_decode;

  wire [7:0]  revision;
  wire [31:0] identity;

  integer     index;

  // Decode the word offset
  // Bits 1:0 are always 0 here, because the AHB port refuses unaligned accesses.
  assign word = request_address[15:2];
  assign select_id = word == 14'h0000;
  assign select_ctrl = word == 14'h0001;
  assign select_status = word == 14'h0002;
  assign select_zone = word[13:4] == 10'h001;
  assign select_turn = word[13:11] == 3'b010;
  assign select_coef = (word[13:11] == 3'b100) & ({6'd0, word[10:9]} < LANE_COUNT);
  assign register_hit = select_id | select_ctrl | select_status | select_zone;
  assign write_request = request_valid & request_write;

  // Refuse bank accesses that could meet the running beamformer
  assign bank_allowed = (select_turn & ~busy) | (select_coef & ~(request_write & busy));

  // CTRL behind its own clock gate
  // The gates of CTRL and the ZONE entries also open while the core reset is asserted, so that a
  // register behind a closed gate is cleared by an edge as well as by the level.
  assign ctrl_load = write_request & select_ctrl;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clock)
  );

  always @(posedge ctrl_clock or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
      scale <= 4'd0;
    end else begin
      run <= request_wdata[0];
      scale <= request_wdata[11:8];
    end
  end

  // One-shot FLUSH
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      flush <= 1'b0;
    else
      flush <= ctrl_load & request_wdata[1];
  end

  // ZONE table, one clock gate per entry
  genvar zone_number;
  generate
    for (zone_number = 0; zone_number < 16; zone_number = zone_number + 1) begin : zone_entry
      localparam [3:0] NUMBER = zone_number;

      reg  [15:0] value;
      wire        entry_clock;

      assign zone_load[zone_number] = write_request & select_zone & (word[3:0] == NUMBER);

      clock_gate u_zone_gate (
        .clk         (clk),
        .enable      (zone_load[zone_number] | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock or negedge reset_n) begin
        if (!reset_n)
          value <= 16'd0;
        else
          value <= request_wdata[15:0];
      end

      assign zone_table[zone_number*16 +: 16] = value;
    end
  endgenerate

  assign zone_invr = zone_table[zone_index*16 +: 16];

  // STATUS: sticky sequence error and window count
  // A new error wins over a clear in the same cycle.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sequence_error <= 1'b0;
      windows <= 16'd0;
    end else begin
      sequence_error <= seq_error | (sequence_error & ~(write_request & select_status & request_wdata[1]));
      windows <= windows + {15'd0, window_sent};
    end
  end

  // ID, with each revision bit from its own tie cell
  // A metal-only change flips a bit by joining the cell's other output, so synthesis must not fold
  // these constants into the read mux.
  genvar revision_bit;
  generate
    for (revision_bit = 0; revision_bit < 8; revision_bit = revision_bit + 1) begin : revision_tie
      tie_cell #(
        .VALUE (REVISION[revision_bit])
      ) u_tie (
        .value (revision[revision_bit])
      );
    end
  endgenerate

  assign identity = {16'h4C42, revision, LANE_COUNT};

  // Select register read data
  always @(*) begin
    register_data = 32'd0;
    if (select_id)
      register_data = identity;
    if (select_ctrl)
      register_data = {20'd0, scale, 7'd0, run};
    if (select_status)
      register_data = {windows, 13'd0, 1'b0, sequence_error, busy};
    if (select_zone)
      register_data = {16'd0, zone_table[word[3:0]*16 +: 16]};
  end

  // Register the bank access one cycle ahead of the macro
  genvar bank;
  generate
    for (bank = 0; bank < LANES + 4; bank = bank + 1) begin : bank_select
      localparam integer NUMBER_INTEGER = bank % 4;
      localparam [1:0] NUMBER = NUMBER_INTEGER[1:0];

      if (bank < 4) begin : turn
        assign bank_decode[bank] = select_turn & (word[10:9] == NUMBER);
      end else begin : coef
        assign bank_decode[bank] = select_coef & (word[10:9] == NUMBER);
      end
    end
  endgenerate

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= {(LANES+4){1'b0}};
      bank_wait <= 1'b0;
    end else begin
      bank_enable <= bank_decode & {(LANES+4){request_valid & bank_allowed}};
      bank_wait <= |bank_enable;
    end
  end

  always @(posedge clk) begin
    if (request_valid) begin
      bank_write <= request_write;
      bank_address <= word[8:0];
      bank_wdata <= request_wdata;
      bank_index <= {select_coef, word[10:9]};
    end
  end

  // Select the bank read data
  always @(*) begin
    bank_data = 32'd0;
    for (index = 0; index < 4; index = index + 1)
      if ({29'd0, bank_index} == index)
        bank_data = turn_rdata[index*32 +: 32];
    for (index = 0; index < LANES; index = index + 1)
      if ({29'd0, bank_index} == index + 4)
        bank_data = coef_rdata[index*32 +: 32];
  end

  // Respond, registers at once and banks after the macro read
  // Bank read data is captured at the rising edge after the macro sampled the access.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end else begin
      response_valid <= (request_valid & ~bank_allowed) | bank_wait;
      response_error <= request_valid & ~bank_allowed & ~register_hit;
      if (request_valid & ~bank_allowed)
        response_rdata <= register_data;
      else if (bank_wait & ~bank_write)
        response_rdata <= bank_data;
    end
  end

endmodule
