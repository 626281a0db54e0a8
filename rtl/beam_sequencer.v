// Beam sequencer

module beam_sequencer #(
  parameter LANES = 3
) (
  input             clk,
  input             reset_n,
  input      [1:0]  writer_window,
  input      [10:0] writer_position,
  input      [7:0]  zone_store,
  input      [15:0] zone_invr,
  output     [3:0]  zone_index,
  input             credit_return,
  output reg        issue_valid,
  output reg [8:0]  coef_address,
  output reg [5:0]  issue_bin,
  output reg [15:0] issue_invr,
  output reg        read_valid,
  output reg [10:0] read_address,
  output reg        read_first,
  output reg        read_last,
  output reg [3:0]  step_beam,
  output reg [5:0]  step_bin,
  output reg        step_window_last,
  output reg [7:0]  freed_bins
);

  localparam CREDIT_BITS = (2 * LANES >= 8) ? 4 : (2 * LANES >= 4) ? 3 : 2;
  localparam integer CREDIT_LIMIT = 2 * LANES;
  localparam integer LANE_COUNT = LANES;
  localparam [CREDIT_BITS-1:0] CREDIT_START = CREDIT_LIMIT[CREDIT_BITS-1:0];
  localparam [CREDIT_BITS-1:0] CREDIT_STEP = LANE_COUNT[CREDIT_BITS-1:0];

  reg  [1:0]             window;
  reg  [5:0]             bin;
  reg  [3:0]             step;
  reg  [4:0]             channel;
  reg  [3:0]             read_rotation;
  reg  [CREDIT_BITS-1:0] credits;
  reg                    step_ready;
  reg  [3:0]             delay_valid;
  reg  [3:0]             delay_first;
  reg  [3:0]             delay_last;
  reg  [3:0]             delay_free;
  reg  [43:0]            delay_address;
  reg                    read_free;

  wire                   step_start;
  wire                   last_channel;
  wire                   last_step;
  wire                   last_bin;
  wire                   issue;
  wire                   step_end;
  wire                   bin_end;
  wire                   window_end;
  wire                   window_start;
  wire [3:0]             step_next;
  wire [5:0]             bin_next;
  wire [1:0]             window_next;
  wire [CREDIT_BITS-1:0] credits_taken;
  wire [CREDIT_BITS-1:0] credits_next;
  wire [5:0]             bin_after;
  wire [1:0]             window_after;
  wire                   last_row;
  wire                   current_written;
  wire                   following_written;
  wire                   bin_written;
  wire                   ready_next;
  wire [3:0]             rotation_next;
  wire [10:0]            read_index;
  wire                   issue_first;
  wire                   issue_last;

  function [10:0] rotate_left;
    input [10:0] value;
    input [3:0]  amount;
    begin
      rotate_left = (value << amount) | (value >> (4'd11 - amount));
    end
  endfunction

  // Decide the issue
  // Inside a step every channel issues on consecutive cycles; channel 0 waits for step_ready.
  assign step_start = channel == 5'd0;
  assign last_channel = channel == 5'd31;
  assign last_step = step == 4'd15;
  assign last_bin = bin == 6'd63;
  assign issue = ~step_start | step_ready;
  assign step_end = issue & last_channel;
  assign bin_end = step_end & last_step;
  assign window_end = bin_end & last_bin;
  assign window_start = issue & step_start & (step == 4'd0) & (bin == 6'd0);

  assign step_next = step + {3'd0, step_end};
  assign bin_next = bin_end ? bin_after : bin;
  assign window_next = window_end ? window_after : window;

  // Count output credits
  assign credits_taken = (issue & step_start) ? CREDIT_STEP : {CREDIT_BITS{1'b0}};
  assign credits_next = credits - credits_taken + {{(CREDIT_BITS-1){1'b0}}, credit_return};

  // Check the next step one cycle ahead
  // The writer state seen here is a cycle old, which only delays a start. Both the current
  // and the following bin are checked, and the bin end picks one.
  assign bin_after = bin + 6'd1;
  assign window_after = window + {1'b0, last_bin};
  assign last_row = writer_position[10:6] == 5'd31;
  assign current_written = (writer_window != window) | (last_row & (writer_position[5:0] > bin));
  assign following_written = (writer_window != window_after) | (last_row & (writer_position[5:0] > bin_after));
  assign bin_written = bin_end ? following_written : current_written;
  assign ready_next = bin_written & (credits_next >= CREDIT_STEP);

  // Loop counters
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      channel <= 5'd0;
      step <= 4'd0;
      bin <= 6'd0;
      window <= 2'd0;
      credits <= CREDIT_START;
      step_ready <= 1'b0;
    end else begin
      channel <= channel + {4'd0, issue};
      step <= step_next;
      bin <= bin_next;
      window <= window_next;
      credits <= credits_next;
      step_ready <= ready_next;
    end
  end

  // Issue registers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  // Address and bin load every cycle, because issue_valid alone marks an issue
  always @(posedge clk) begin
    coef_address <= {step, channel};
    issue_bin <= bin;
  end

  // Latch invR at the first issue of a window
  always @(posedge clk) begin
    if (window_start)
      issue_invr <= zone_invr;
  end

  assign zone_index = window[0] ? zone_store[7:4] : zone_store[3:0];

  // Read rotation of the window in the issue registers
  // It starts at 0 and steps at every first issue, so window k reads with 6(k+1) mod 11.
  assign rotation_next = (read_rotation >= 4'd5) ? read_rotation - 4'd5 : read_rotation + 4'd6;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_rotation <= 4'd0;
    else if (window_start)
      read_rotation <= rotation_next;
  end

  // Rotate the read index in the issue cycle
  assign read_index = {issue_bin, coef_address[4:0]};
  assign issue_first = coef_address[4:0] == 5'd0;
  assign issue_last = coef_address[4:0] == 5'd31;

  // Delay the issue stream by the lead of 5 cycles
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_valid <= 4'd0;
      delay_first <= 4'd0;
      delay_last <= 4'd0;
      delay_free <= 4'd0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_free <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[2:0], issue_valid};
      delay_first <= {delay_first[2:0], issue_first};
      delay_last <= {delay_last[2:0], issue_last};
      delay_free <= {delay_free[2:0], issue_last & (coef_address[8:5] == 4'd15)};
      read_valid <= delay_valid[3];
      read_first <= delay_first[3];
      read_last <= delay_last[3];
      read_free <= delay_free[3];
    end
  end

  always @(posedge clk) begin
    delay_address <= {delay_address[32:0], rotate_left(read_index, read_rotation)};
    read_address <= delay_address[43:33];
  end

  // Count freed bins as the last read of each bin enters the macro
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      freed_bins <= 8'd0;
    else
      freed_bins <= freed_bins + {7'd0, read_valid & read_free};
  end

  // Label the step at the issue of its channel 31
  // East_tx samples these when the step's results arrive, at least 12 cycles later,
  // and the next step's channel 31 issues no sooner than 32 cycles later.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_beam <= 4'd0;
      step_bin <= 6'd0;
      step_window_last <= 1'b0;
    end else if (step_end) begin
      step_beam <= step;
      step_bin <= bin;
      step_window_last <= window_end;
    end
  end

endmodule
