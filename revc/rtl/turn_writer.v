// Corner-turn writer

module turn_writer (
  input             clk,
  input             reset_n,
  input             head_valid,
  input      [11:0] head_i,
  input      [11:0] head_q,
  input      [14:0] head_user,
  input             head_last,
  output            head_pop,
  input             run,
  input             flush,
  output reg        write_valid,
  output reg [10:0] write_address,
  output reg [23:0] write_data,
  input      [7:0]  freed_bins,
  output reg [1:0]  writer_window,
  output reg [10:0] writer_position,
  output            writer_open,
  output reg [7:0]  zone_store,
  output            seq_error
);

  reg         last_valid;
  reg  [14:0] last_user;
  reg  [3:0]  write_rotation;
  reg  [7:0]  freed_lead;
  reg         judged;
  reg         judged_behind;
  reg         judged_free;

  wire [10:0] position;
  wire [3:0]  zone;
  wire        position_zero;
  wire        position_last;
  wire        expected;
  wire        repeated;
  wire        expected_free;
  wire        head_free;
  wire        sync_state;
  wire        considered;
  wire        fresh;
  wire        in_order;
  wire        out_of_order;
  wire        drop;
  wire        close_window;
  wire        skip;
  wire        store;
  wire        complete;
  wire        advance;
  wire        zone_mismatch;
  wire [3:0]  window_zone;
  wire [1:0]  window_next;
  wire [7:0]  freed_staying;
  wire [7:0]  freed_moving;
  wire [3:0]  rotation_next;

  function [10:0] rotate_left;
    input [10:0] value;
    input [3:0]  amount;
    begin
      rotate_left = (value << amount) | (value >> (4'd11 - amount));
    end
  endfunction

  // Decode the head sample
  assign position = head_user[10:0];
  assign zone = head_user[14:11];
  assign position_zero = position == 11'd0;
  assign position_last = &position;
  assign expected = position == writer_position;
  assign repeated = last_valid & (head_user == last_user);
  assign writer_open = writer_position != 11'd0;

  // Check that bin [10:5] of a position is freed in the previous window
  // Freed_lead counts the freed bins of the previous window (negative while the sequencer
  // is two windows behind). It follows freed_bins a cycle late, which only delays a write.
  assign expected_free = ~freed_lead[7] & ({1'b0, writer_position[10:5]} < freed_lead[6:0]);
  assign head_free = ~freed_lead[7] & ({1'b0, position[10:5]} < freed_lead[6:0]);

  // Apply the writer rules in order
  // A sample at the expected position is taken at once. Any other position is first compared
  // in a cycle of its own (judged), which keeps the magnitude compare off the write decision.
  // A channel 0, bin 0 sample that finds a window open closes it and is taken again in the
  // next cycle as the first sample of the next window.
  assign sync_state = ~last_valid;
  assign considered = head_valid & ~flush & (run | writer_open);
  assign fresh = considered & ~repeated;
  assign in_order = fresh & (position_zero | ~sync_state) & expected;
  assign out_of_order = fresh & ~position_zero & ~sync_state & ~expected & judged;
  assign close_window = fresh & position_zero & writer_open;
  assign drop = (considered & (repeated | (sync_state & ~position_zero))) | (out_of_order & judged_behind);
  assign skip = out_of_order & ~judged_behind & judged_free;
  assign store = (in_order & expected_free) | skip;
  assign complete = store & position_last;
  assign advance = complete | close_window | (flush & writer_open);
  assign window_next = writer_window + {1'b0, advance};

  // Compare the zone of a sample written into an open window with the window's own
  // The store entry is selected by the writer's parity, because the sequencer's zone mux runs a
  // window behind the writer.
  assign window_zone = writer_window[0] ? zone_store[7:4] : zone_store[3:0];
  assign zone_mismatch = store & writer_open & (zone != window_zone);

  assign head_pop = drop | store;
  assign seq_error = drop | close_window | skip | (head_pop & (head_last ^ position_last)) | zone_mismatch;

  // Compare a position off the expected one
  // The result holds while the same sample stays at the head and the position does not move.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      judged <= 1'b0;
    else
      judged <= head_valid & ~head_pop & ~advance & ~flush;
  end

  always @(posedge clk) begin
    judged_behind <= position < writer_position;
    judged_free <= head_free;
  end

  // Step the rotation by 6 modulo 11
  assign rotation_next = (write_rotation >= 4'd5) ? write_rotation - 4'd5 : write_rotation + 4'd6;

  // Position, window count and rotation
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writer_position <= 11'd0;
      writer_window <= 2'd0;
      write_rotation <= 4'd0;
    end else if (advance) begin
      writer_position <= 11'd0;
      writer_window <= window_next;
      write_rotation <= rotation_next;
    end else if (store) begin
      writer_position <= position + 11'd1;
    end
  end

  // Freed bins of the previous window
  // Both values are formed from registers and the late advance only selects one.
  assign freed_staying = freed_bins - {writer_window - 2'd1, 6'd0};
  assign freed_moving = freed_bins - {writer_window, 6'd0};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      freed_lead <= 8'd64;
    else if (advance)
      freed_lead <= freed_moving;
    else
      freed_lead <= freed_staying;
  end

  // Last accepted sample
  // The writer is in sync state exactly while no sample is recorded, after reset and FLUSH.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      last_valid <= 1'b0;
    else if (flush)
      last_valid <= 1'b0;
    else if (store)
      last_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (store)
      last_user <= head_user;
  end

  // Keep the zone of each window by parity
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      zone_store <= 8'd0;
    end else if (store & ~writer_open) begin
      if (writer_window[0])
        zone_store[7:4] <= zone;
      else
        zone_store[3:0] <= zone;
    end
  end

  // Register the write
  // Address and data load every cycle, because write_valid alone marks a write.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= store;
  end

  always @(posedge clk) begin
    write_address <= rotate_left(position, write_rotation);
    write_data <= {head_q, head_i};
  end

endmodule
