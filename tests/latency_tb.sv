// Latency from the last channel read to the east port
`timescale 1ns/1ps

module latency_tb;

  localparam int LANES = 3;
  localparam real AHB_PERIOD = 20.0;
  localparam real AHB_PHASE = 3.3;
  localparam int POSITIONS = 2048;
  localparam int STEPS_PER_WINDOW = 64 * 16;
  localparam int SPEC_BOUND = 11;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  typedef struct {
    longint      start;
    logic [11:0] user;
    logic        last;
    bit          contended;
  } step_record_t;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        west_tvalid = 1'b0;
  logic [31:0] west_tdata = 32'h0;
  logic [14:0] west_tuser = 15'h0;
  logic        west_tlast = 1'b0;
  logic        east_tready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;

  wire         west_tready;
  wire         east_tvalid;
  wire  [31:0] east_tdata;
  wire  [11:0] east_tuser;
  wire         east_tlast;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;
  wire         hready = hreadyout === 1'b1;

  loksa_bf #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tvalid (west_tvalid),
    .west_tready (west_tready),
    .west_tdata  (west_tdata),
    .west_tuser  (west_tuser),
    .west_tlast  (west_tlast),
    .east_tvalid (east_tvalid),
    .east_tready (east_tready),
    .east_tdata  (east_tdata),
    .east_tuser  (east_tuser),
    .east_tlast  (east_tlast),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .hready      (hready),
    .hwrite      (hwrite),
    .haddr       (haddr),
    .htrans      (htrans),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Sequencer read registers and the port 1 enables of the corner-turn banks
  wire         read_valid = dut.u_beam_sequencer.read_valid;
  wire         read_last = dut.u_beam_sequencer.read_last;
  wire [3:0]   step_beam = dut.u_beam_sequencer.step_beam;
  wire [5:0]   step_bin = dut.u_beam_sequencer.step_bin;
  wire         step_window_last = dut.u_beam_sequencer.step_window_last;
  wire [3:0]   bank_read_enable = {dut.u_turn_buffer.g_bank[3].reader_selected, dut.u_turn_buffer.g_bank[2].reader_selected,
                                   dut.u_turn_buffer.g_bank[1].reader_selected, dut.u_turn_buffer.g_bank[0].reader_selected};

  real          period_ns = 11.764;
  int           windows = 3;
  int           bound = SPEC_BOUND;
  int           stall_step = -1;
  int           stall_cycles = 0;
  int unsigned  random_state = 32'h1F2E_3D4C;
  int           failures = 0;
  longint       cycle = 0;
  bit           measuring = 1'b0;
  step_record_t open_steps [$];
  int           steps_started = 0;
  int           steps_measured = 0;
  int           steps_contended = 0;
  int           worst = -1;
  int           best = 1 << 30;
  int           worst_clear = -1;
  longint       worst_cycle = 0;
  logic [11:0]  worst_user = 12'h0;
  longint       transfers = 0;
  int           windows_out = 0;
  int           histogram [int];
  int           stall_wait = 0;
  int           stall_left = 0;
  int           west_sent = 0;
  bit           west_pending = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(AHB_PHASE);
    forever begin
      hclk = ~hclk;
      #(AHB_PERIOD / 2.0);
    end
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("latency: error at cycle %0d: %s", cycle, message);
  endfunction

  // Measure at every rising edge, from the values that the edge samples
  always @(posedge clk) begin
    cycle++;
    if (measuring) begin

      // Mark steps that meet back-pressure on their way out
      if (east_tready !== 1'b1)
        foreach (open_steps[k])
          open_steps[k].contended = 1'b1;

      // Start a step where the read of channel 31 enters the macro
      if (read_valid === 1'b1 && read_last === 1'b1) begin
        step_record_t record;
        if ($countones(bank_read_enable) != 1)
          fail($sformatf("read of channel 31 enables port 1 of banks %b", bank_read_enable));
        record.start = cycle;
        record.user = {LAST_LANE, step_beam, step_bin};
        record.last = step_window_last;
        record.contended = east_tready !== 1'b1;
        if (steps_started == stall_step) begin
          stall_wait = 8;
          stall_left = stall_cycles;
          $display("latency: holding east_tready low for %0d cycles from cycle %0d, step %0d (beam %0d, bin %0d)", stall_cycles,
                   cycle + 9, steps_started, 16 * (LANES - 1) + step_beam, step_bin);
        end
        open_steps.push_back(record);
        steps_started++;
      end

      // End a step where the last lane's beam bin is transferred
      if (east_tvalid === 1'b1 && east_tready === 1'b1) begin
        transfers++;
        if (east_tuser[11:10] == LAST_LANE)
          finish_step();
        if (east_tlast === 1'b1) begin
          windows_out++;
          $display("latency: window %0d out at cycle %0d, %0d steps measured, worst so far %0d cycles", windows_out - 1, cycle,
                   steps_measured, worst);
        end
      end else if (east_tvalid !== 1'b0 && east_tvalid !== 1'b1) begin
        fail("east_tvalid unknown");
      end
    end
  end

  function automatic void finish_step();
    step_record_t record;
    int latency;
    if (open_steps.size() == 0) begin
      fail($sformatf("last-lane transfer of tuser %h with no read of channel 31 before it", east_tuser));
      return;
    end
    record = open_steps.pop_front();
    latency = int'(cycle - record.start);
    if (east_tuser !== record.user || east_tlast !== record.last)
      fail($sformatf("transfer tuser %h tlast %b, the step read at cycle %0d was tuser %h tlast %b", east_tuser, east_tlast,
                     record.start, record.user, record.last));
    steps_measured++;
    if (histogram.exists(latency))
      histogram[latency]++;
    else
      histogram[latency] = 1;
    if (record.contended)
      steps_contended++;
    else if (latency > worst_clear)
      worst_clear = latency;
    if (latency > worst) begin
      worst = latency;
      worst_cycle = record.start;
      worst_user = record.user;
    end
    if (latency < best)
      best = latency;
  endfunction

  // Drive east_tready, low only for an injected stall
  // The stall starts at the ninth edge after the read, where lane 0 of the step would leave.
  always @(posedge clk) begin
    #1.0;
    if (stall_wait > 0) begin
      east_tready = 1'b1;
      stall_wait--;
    end else if (stall_left > 0) begin
      east_tready = 1'b0;
      stall_left--;
    end else begin
      east_tready = 1'b1;
    end
  end

  // Move to just after the next rising edge, where the outputs have settled
  task automatic core_edge();
    @(posedge clk);
    #1.0;
  endtask

  task automatic ahb_edge();
    @(posedge hclk);
    #1.0;
  endtask

  // One AHB-Lite transfer, started in a cycle with hready high
  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waits;
    waits = 0;
    while (hready !== 1'b1 && waits < 64) begin
      ahb_edge();
      waits++;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    ahb_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 64) begin
      ahb_edge();
      waits++;
    end
    if (hreadyout !== 1'b1)
      fail($sformatf("AHB access to %h got no answer", address));
    rdata = hrdata;
    resp = hresp;
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    ahb_transfer(address, 1'b1, wdata, rdata, resp);
    if (resp !== 1'b0)
      fail($sformatf("AHB write of %h to %h answered ERROR", wdata, address));
  endtask

  // Send windows back to back, one sample per cycle while west_tready is high
  task automatic west_windows(int count);
    int total;
    total = count * POSITIONS;
    west_sent = 0;
    west_present(0);
    while (west_sent < total) begin
      west_pending = west_tvalid && west_tready === 1'b1;
      core_edge();
      if (west_pending) begin
        west_sent++;
        if (west_sent < total)
          west_present(west_sent);
        else
          west_tvalid = 1'b0;
      end
    end
  endtask

  task automatic west_present(int index);
    int position;
    int window;
    bit [31:0] word;
    position = index % POSITIONS;
    window = index / POSITIONS;
    word = random_word();
    west_tvalid = 1'b1;
    west_tuser = {4'(window), 11'(position)};
    west_tdata = word;
    west_tlast = position == POSITIONS - 1;
  endtask

  // Run
  initial begin : main
    logic [31:0] rdata;
    logic        resp;
    longint      limit;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("latency_bound=%d", bound));
    void'($value$plusargs("stall_step=%d", stall_step));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    $display("latency: clk %0.3f ns, %0d windows, bound %0d cycles%s", period_ns, windows, bound,
             bound != SPEC_BOUND ? $sformatf(" (the specification's is %0d)", SPEC_BOUND) : "");
    if (stall_step >= 0)
      $display("latency: east_tready will be held low for %0d cycles at step %0d", stall_cycles, stall_step);

    // Reset both domains
    core_edge();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) core_edge();
    rst_n = 1'b1;
    ahb_edge();
    hresetn = 1'b1;
    repeat (4) core_edge();
    measuring = 1'b1;
    $display("latency: resets released at cycle %0d", cycle);

    // Load the coefficients and the zone table
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < 512; word++)
        ahb_write(16'h8000 + 16'(lane * 16'h0800) + 16'(word * 4), random_word());
    for (int zone = 0; zone < 16; zone++)
      ahb_write(16'h0040 + 16'(zone * 4), random_word());
    $display("latency: %0d coefficient words and 16 zones loaded at cycle %0d", LANES * 512, cycle);

    // Start the writer with SCALE 10 and send the windows
    ahb_write(16'h0004, 32'h0000_0A01);
    ahb_transfer(16'h0000, 1'b0, 32'h0, rdata, resp);
    $display("latency: ID %h, writer started at cycle %0d", rdata, cycle);
    core_edge();
    west_windows(windows);
    $display("latency: %0d west samples sent by cycle %0d", west_sent, cycle);

    // Wait for every window out
    limit = cycle + 4 * STEPS_PER_WINDOW * 32;
    while (windows_out < windows && cycle < limit)
      core_edge();
    repeat (200) core_edge();

    // Report
    foreach (histogram[latency])
      $display("latency: %0d steps at %0d cycles", histogram[latency], latency);
    $display("latency: %0d steps measured, %0d with east_tready low on their way out", steps_measured, steps_contended);
    if (steps_contended > 0)
      $display("latency: the bound is stated for east_tready held high, and these steps are judged against it as well");
    if (steps_measured > 0) begin
      $display("latency: best %0d cycles, worst %0d cycles (beam %0d bin %0d, read at cycle %0d)", best, worst,
               worst_user[11:6], worst_user[5:0], worst_cycle);
      $display("latency: worst without back-pressure %0d cycles", worst_clear);
      $display("FIGURE latency_cycles %0d", worst);
    end
    if (windows_out != windows)
      fail($sformatf("%0d of %0d windows out", windows_out, windows));
    if (steps_measured != windows * STEPS_PER_WINDOW || open_steps.size() != 0)
      fail($sformatf("%0d steps measured and %0d left open, %0d expected", steps_measured, open_steps.size(),
                     windows * STEPS_PER_WINDOW));
    if (transfers != windows * STEPS_PER_WINDOW * LANES)
      fail($sformatf("%0d east transfers, %0d expected", transfers, windows * STEPS_PER_WINDOW * LANES));
    if (worst > bound)
      fail($sformatf("worst latency %0d cycles, at most %0d allowed", worst, bound));
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #20_000_000.0;
    $display("latency: error: watchdog at %0.3f ns", $realtime);
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
