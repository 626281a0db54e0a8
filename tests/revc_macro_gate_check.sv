// Macro port clock gate check
`timescale 1ns/1ps

package revc_macro_gate_pkg;

  int macros_found = 0;

endpackage

module revc_macro_gate_check (
  input clk0,
  input csb0,
  input clk1,
  input csb1
);

  // Read the selects and gated clocks at the macro pins, and the core clock, rst_n, test_mode and
  // scan_en from the testbench. The mutant simulation flattens the design and keeps only the names
  // of the macros and clock gate cells, so the core reset is rebuilt here from rst_n, as the
  // two-flop synchronizer and its test-mode bypass make it.
  int      macro = -1;
  string   port_name;
  bit      first_stage = 1'b0;
  bit      second_stage = 1'b0;
  bit      checking_seen = 1'b0;
  bit      armed = 1'b0;
  bit      counted = 1'b0;
  bit      in_reset;
  bit      shifting = 1'b0;
  bit      select0;
  bit      select1;
  bit      select1_before = 1'b0;
  bit      select_unknown = 1'b0;
  logic    sampled0;
  logic    sampled1;
  bit      expected0 = 1'b0;
  bit      expected1 = 1'b0;
  string   cause1;
  realtime edge_time = -1.0;
  realtime tick0_last = -1.0;
  realtime tick0_before = -1.0;
  realtime tick1_last = -1.0;
  realtime tick1_before = -1.0;
  realtime unknown0_time = -1.0;
  realtime unknown1_time = -1.0;
  bit      pulse0;
  bit      pulse1;
  bit      unknown0;
  bit      unknown1;

  initial begin
    macro = sram_port1_pkg::macro_number($sformatf("%m"));
    if (macro >= 0)
      revc_macro_gate_pkg::macros_found++;
    if (macro >= 4)
      port_name = $sformatf("lane %0d coefficient bank", macro - 4);
    else
      port_name = $sformatf("turn bank %0d", macro);
  end

  // Stamp every rising edge of the gated clocks
  // The stamps are compared with the core edge's time, so that the order of processes inside a
  // time step does not matter.
  always @(posedge clk0) begin
    tick0_before = tick0_last;
    tick0_last = $realtime;
    if (clk0 !== 1'b1)
      unknown0_time = $realtime;
  end

  always @(posedge clk1) begin
    tick1_before = tick1_last;
    tick1_last = $realtime;
    if (clk1 !== 1'b1)
      unknown1_time = $realtime;
  end

  // Judge the previous core edge at each rising core edge
  // A Verilator build was seen to skip the falling core edge at which rst_n rises in the same
  // time step, so every step is taken at the rising edge.
  always @(posedge loksa_bf_tb.clk) begin
    if (armed && !counted) begin
      loksa_bf_tb.bench.check("macro_gate_cells", revc_macro_gate_pkg::macros_found == 4 + loksa_bf_model_pkg::LANES,
                              $sformatf("%0d macros found by instance name, %0d expected", revc_macro_gate_pkg::macros_found,
                                        4 + loksa_bf_model_pkg::LANES));
      counted = 1'b1;
    end
    if (armed && macro >= 0) begin
      pulse0 = tick0_last == edge_time || tick0_before == edge_time;
      pulse1 = tick1_last == edge_time || tick1_before == edge_time;
      unknown0 = unknown0_time == edge_time || select_unknown;
      unknown1 = unknown1_time == edge_time || select_unknown;

      // A select without a pulse is a lost access, and a pulse without a cause is lost power
      if (pulse0 == expected0 && !unknown0)
        loksa_bf_tb.bench.pass("macro_gate");
      else
        loksa_bf_tb.bench.fail("macro_gate", $sformatf("%s port 0 clock pulse %b%s at the edge at %0.3f ns, expected %b (csb0 %b, scan_en %b)",
                                                       port_name, pulse0, unknown0 ? " or unknown" : "", edge_time, expected0,
                                                       sampled0, shifting));
      if (pulse1 == expected1 && !unknown1)
        loksa_bf_tb.bench.pass("macro_gate");
      else
        loksa_bf_tb.bench.fail("macro_gate", $sformatf("%s port 1 clock pulse %b%s at the edge at %0.3f ns, expected %b (csb1 %b, cause %s, scan_en %b)",
                                                       port_name, pulse1, unknown1 ? " or unknown" : "", edge_time, expected1,
                                                       sampled1, cause1, shifting));
    end

    // Start one edge after the first core reset has acted, when every select is known
    armed = checking_seen;
    checking_seen = loksa_bf_tb.checking;

    // Take the values going into this edge
    edge_time = $realtime;
    in_reset = loksa_bf_tb.test_mode ? loksa_bf_tb.rst_n !== 1'b1 : !second_stage;
    shifting = loksa_bf_tb.scan_en !== 1'b0;
    sampled0 = csb0;
    sampled1 = csb1;
    select0 = csb0 === 1'b0;
    select1 = csb1 === 1'b0;
    select_unknown = $isunknown({csb0, csb1});
    expected0 = !shifting && select0;
    expected1 = !shifting && (select1 || select1_before || in_reset);
    cause1 = select1 ? "select" : select1_before ? "deselect edge" : in_reset ? "core reset" : "none";
    select1_before = select1;
    first_stage <= loksa_bf_tb.rst_n === 1'b1;
    second_stage <= first_stage;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 revc_macro_gate_check u_macro_gate_check (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
