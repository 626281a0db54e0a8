// Control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real AHB_PERIOD = 20.0;
  localparam real AHB_PHASE = 3.3;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AHB_RESET_CYCLES = 3;
  localparam int CYCLES_AFTER_RESET = 400;
  localparam int WEST_SAMPLES = 32;
  localparam int REPORT_LIMIT = 20;

  // Inputs, known from time zero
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

  // The only slave on the bus, so hready follows hreadyout. An unknown hreadyout is
  // reported below and seen here as a wait state, which keeps every input known.
  wire         hready = hreadyout === 1'b1;

  loksa_bf dut (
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

  real         period_ns = 11.764;
  bit          skip_core_reset = 1'b0;
  bit          skip_ahb_reset = 1'b0;
  int          failures = 0;
  int          unknowns = 0;
  int          reported = 0;
  longint      core_cycles = 0;
  longint      core_judged = 0;
  longint      ahb_judged = 0;
  bit          core_judging = 1'b0;
  bit          ahb_judging = 1'b0;
  int          west_sent = 0;
  bit          west_pending = 1'b0;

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

  always @(posedge clk)
    core_cycles++;

  // Judge the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_judging) begin
      core_judged++;
      judge("west_tready", west_tready);
      judge("east_tvalid", east_tvalid);
      judge("east_tlast", east_tlast);
    end
  end

  // Judge the AHB outputs in the middle of every hclk cycle
  always @(negedge hclk) begin
    if (ahb_judging) begin
      ahb_judged++;
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  end

  function automatic void judge(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("xcheck: %s is %b at %0.3f ns (clk cycle %0d)", name, value, $realtime, core_cycles);
      end
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("xcheck: error: %s", message);
  endfunction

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
                              output logic [31:0] rdata, output logic resp, output bit done);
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
    done = hreadyout === 1'b1;
    rdata = hrdata;
    resp = hresp;
    ahb_edge();
  endtask

  // Drive the sample of one position, all in channel 0
  task automatic west_present(int position);
    west_tvalid = 1'b1;
    west_tuser = {4'd0, position[10:0]};
    west_tdata = {4'h0, 12'(position * 3), 4'h0, 12'(position * 5)};
    west_tlast = 1'b0;
  endtask

  task automatic west_stream(int count, int limit);
    int cycles;
    cycles = 0;
    west_sent = 0;
    west_present(0);
    while (west_sent < count && cycles < limit) begin
      west_pending = west_tvalid && west_tready === 1'b1;
      core_edge();
      cycles++;
      if (west_pending) begin
        west_sent++;
        if (west_sent < count)
          west_present(west_sent);
        else
          west_tvalid = 1'b0;
      end
    end
    west_tvalid = 1'b0;
  endtask

  task automatic show_outputs(string when);
    $display("xcheck: %s: west_tready %b east_tvalid %b east_tlast %b hreadyout %b hresp %b", when, west_tready, east_tvalid,
             east_tlast, hreadyout, hresp);
  endtask

  // Run
  initial begin : main
    logic [31:0] rdata;
    logic        resp;
    bit          done;

    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ahb_reset = $test$plusargs("skip_ahb_reset");
    $display("xcheck: clk %0.3f ns, hclk %0.1f ns, rst_n %0d clk cycles%s, hresetn %0d hclk cycles%s", period_ns, AHB_PERIOD,
             CORE_RESET_CYCLES, skip_core_reset ? " (not asserted)" : "", AHB_RESET_CYCLES, skip_ahb_reset ? " (not asserted)" : "");

    // Assert both resets just after the first edge of their clocks, for their minimum lengths
    // Each reset falls and rises 1 ns after an edge of its clock, so it is low for exactly the
    // stated number of cycles.
    fork
      begin
        ahb_edge();
        show_outputs("before reset");
        if (!skip_ahb_reset)
          hresetn = 1'b0;
        #0.5;
        ahb_judging = 1'b1;
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        $display("xcheck: hresetn released at %0.3f ns", $realtime);
      end
      begin
        core_edge();
        if (!skip_core_reset)
          rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1.0;
        core_judging = 1'b1;
        repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns (clk cycle %0d)", $realtime, core_cycles);
      end
    join
    show_outputs("after release");

    // Read ID and start the writer
    repeat (10) core_edge();
    ahb_transfer(16'h0000, 1'b0, 32'h0, rdata, resp, done);
    $display("xcheck: ID read %s, hresp %b, hrdata %h", done ? "done" : "not answered", resp, rdata);
    if (!done)
      fail("the ID read got no answer");
    ahb_transfer(16'h0004, 1'b1, 32'h0000_0001, rdata, resp, done);
    $display("xcheck: CTRL write %s, hresp %b", done ? "done" : "not answered", resp);
    if (!done)
      fail("the CTRL write got no answer");

    // Send a short west stream
    core_edge();
    west_stream(WEST_SAMPLES, 400);
    $display("xcheck: west stream of %0d samples, %0d taken by clk cycle %0d", WEST_SAMPLES, west_sent, core_cycles);
    if (west_sent != WEST_SAMPLES)
      fail("the west stream stalled");

    // Keep judging to the end of the window
    while (core_judged < CYCLES_AFTER_RESET) begin
      repeat (100) core_edge();
      $display("xcheck: %0d clk and %0d hclk cycles judged, %0d unknown values", core_judged, ahb_judged, unknowns);
    end
    show_outputs("at the end");

    if (unknowns > 0)
      fail($sformatf("%0d unknown control output values", unknowns));
    if (core_judged < CYCLES_AFTER_RESET || ahb_judged < CYCLES_AFTER_RESET / 2)
      fail("too few cycles judged");
    $display("xcheck: %0d clk cycles and %0d hclk cycles judged, %0d failures", core_judged, ahb_judged, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #100_000.0;
    $display("xcheck: error: watchdog at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
