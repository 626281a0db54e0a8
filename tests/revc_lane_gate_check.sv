// Lane clock gate check, rev C

package revc_lane_gate_pkg;

  int lanes_found = 0;

  // Tell a lane gate from the gated-clock cells of the macro ports by its instance name
  function automatic bit lane_gate_path(string path);
    for (int k = 0; k + 11 < path.len(); k++)
      if (path.substr(k, k + 11) == "u_clock_gate")
        return 1;
    return 0;
  endfunction

endpackage

module revc_lane_gate_check (
  input clk,
  input gated_clk
);

  // issue valid bits of the cycles before this edge, bit k for k + 1 cycles before
  bit [12:0] issues = 13'b0;
  bit [12:0] last_issues = 13'b0;
  bit        armed = 1'b0;
  bit        counted = 1'b0;
  bit        ticked = 1'b0;
  bit        open_expected;
  int        lane = -1;
  int        macro;

  // Take the lane from the cell's instance path
  // Rev C's coefficient port gates sit under lanes[N] too, so only u_clock_gate under lanes[N] is a
  // lane gate. The bind names the cell's module, since Verilator takes no bind to an instance path
  // or instance list, and the instance is chosen here by its name.
  initial begin
    string path;
    path = $sformatf("%m");
    macro = sram_port1_pkg::macro_number(path);
    if (macro >= 4 && revc_lane_gate_pkg::lane_gate_path(path)) begin
      lane = macro - 4;
      revc_lane_gate_pkg::lanes_found++;
    end
  end

  always @(posedge gated_clk)
    ticked = 1'b1;

  // Judge each rising edge after the falling edge that follows it
  // The coefficient bank of the lane sampled the issue of the cycle before the edge, and the gate
  // latch passed that cycle's enable, so both describe the same cycle.
  always @(negedge clk) begin
    if (armed && !counted) begin
      loksa_bf_tb.bench.check("lane_gate_cells", revc_lane_gate_pkg::lanes_found == loksa_bf_model_pkg::LANES,
                              $sformatf("%0d lane clock gates found by instance name, %0d expected",
                                        revc_lane_gate_pkg::lanes_found, loksa_bf_model_pkg::LANES));
      counted = 1'b1;
    end
    if (lane >= 0) begin
      issues = {issues[11:0], sram_port1_pkg::port1_enabled[macro]};
      last_issues = {last_issues[11:0], sram_port1_pkg::port1_enabled[macro] && sram_port1_pkg::port1_address[macro][4:0] == 5'd31};
      open_expected = |issues[11:0] || last_issues[12];
      if (armed)
        loksa_bf_tb.bench.check("lane_gate", ticked == open_expected,
                                $sformatf("lane %0d clock rise %b at the edge before cycle %0d, expected %b", lane, ticked,
                                          loksa_bf_tb.cycle, open_expected));
    end

    // A core reset clears every valid bit of the lane, so the gate closes at the next edge
    if (!loksa_bf_tb.checking || !loksa_bf_tb.core_running || (loksa_bf_tb.test_mode && !loksa_bf_tb.rst_n)) begin
      armed = loksa_bf_tb.checking;
      issues = 13'b0;
      last_issues = 13'b0;
    end
    ticked = 1'b0;
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 revc_lane_gate_check u_lane_gate_check (
  .clk       (CLK),
  .gated_clk (GCLK)
);
