// West stream receiver

module west_rx (
  input         clk,
  input         reset_n,
  input         west_tvalid,
  output reg    west_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  [31:0] west_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  [14:0] west_tuser,
  input         west_tlast,
  output        head_valid,
  output [11:0] head_i,
  output [11:0] head_q,
  output [14:0] head_user,
  output        head_last,
  input         head_pop
);

  reg  [39:0] entry0;
  reg  [39:0] entry1;
  reg  [1:0]  count;
  reg         write_pointer;
  reg         read_pointer;

  wire        accept;
  wire [1:0]  count_next;
  wire [39:0] sample;
  wire [39:0] head;

  assign accept = west_tvalid & west_tready;
  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};
  assign sample = {west_tlast, west_tuser, west_tdata[27:16], west_tdata[11:0]};

  // Load the entry under the write pointer
  always @(posedge clk) begin
    if (accept & ~write_pointer)
      entry0 <= sample;
    if (accept & write_pointer)
      entry1 <= sample;
  end

  // Track occupancy
  // Ready is registered, so it falls only when both entries are full after the edge.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      west_tready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_pop;
      west_tready <= count_next != 2'd2;
    end
  end

  // Present the oldest entry
  assign head = read_pointer ? entry1 : entry0;
  assign head_valid = count != 2'd0;
  assign head_i = head[11:0];
  assign head_q = head[23:12];
  assign head_user = head[38:24];
  assign head_last = head[39];

endmodule
