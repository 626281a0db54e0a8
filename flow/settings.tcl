# Loksa-BF flow settings

# Design and inputs
set design_top loksa_bf
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$project_dir/build/synth/loksa_bf.v"}]
set sdc_file $project_dir/constraints/loksa_bf.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lef $kit_dir/sky130_sram_macros/lef/$macro_master.lef
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The kit's extraction rules at the largest capacitance, for checks that must match sign-off at ss
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Run-time copy of the SRAM view without its 0.04 ns pin limit, which stops slew repair at ss.
# The placement stage drives those pins itself and checks them against 0.04 ns.
set macro_lib $build_dir/lib/${macro_master}_TT_1p8V_25C.lib
set dont_use_cells {*probe* *lpflow*}
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Floorplan
# The core is sized for this starting utilization of cells after the scan swap, taps and macros;
# the middle band takes the height that is left between the macro rows.
set core_utilization 0.46
set outer_channel 60.0
set bank_gap 60.0
set core_margin 10.0
set die_aspect 2.0
# Outline fixed at RTL freeze: the rows and sites that the derivation gave at 46%
set frozen_rows 568
set frozen_sites 6768
set macro_edge_pitch 6.9
set macro_edge_offset 0.8
set macro_halo {3.0 2.72}
set ahb_window 320.0
set ahb_clock hclk
set bridge_first_stage u_bridge_reset.first_stage*
set bridge_reset_port hresetn
# The AHB region takes the top of the north channel and leaves about 20 um above the coefficient
# row to the port and repair buffers, which detailed placement keeps out of a region.
set ahb_register_depth 44.0
# The east transmitter's registers are held at the east end of the middle third of the core, so
# that the path into the east port register, which rev B extends, stays within one region.
set east_tx_cells u_east_tx.*
set east_tx_width 300.0
set east_tx_height 260.0
set driver_site_depth 40.0
set driver_site_reach 6.0
# The kit's SRAM view limits the slew of these pins only (0.04 ns); the chip selects carry the
# block's ordinary limit.
set slew_limited_pins {addr0* addr1* wmask0*}
set row_min_width 14.0

# Pins
set pin_hor_layers met3
set pin_ver_layers met2
set pin_spread 300.0

# Scan swap
set scan_enable_port scan_en

# Taps
set tap_distance 14

# Power grid
# The met5 straps are on the SoC's tracks: centres 39.1 + 64.6 k um from the south die edge,
# VDD first, a pair every 129.2 um (38 met5 tracks). The width is derived from the static drop
# in the specification.
set rail_width 0.48
set strap_width 1.6
set strap_pitch 54.28
set strap_offset 13.57
set top_strap_layer met5
set top_strap_width 3.4
set top_strap_pitch 129.2
set top_strap_first_centre 39.1
set strap_layer met4
set strap_end_reach 2.0

# Global placement
set place_density 0.5
set place_seed 1
set routing_layers met1-met4

# Spare cells
# NOR, XOR, XNOR and the and-or-invert gates are taken at size 2, because at size 1 they cannot
# drive the reach within the slew limit at ss.
set spare_prefix spare_
set spare_pitch 146.0
set spare_reach 150.0
set spare_gates {
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_2
  inv sky130_fd_sc_hd__inv_1
  mux2 sky130_fd_sc_hd__mux2_1
  xor2 sky130_fd_sc_hd__xor2_2
}
set spare_rotation {
  o21ba sky130_fd_sc_hd__o21ba_1
  o22ai sky130_fd_sc_hd__o22ai_2
  ha sky130_fd_sc_hd__ha_1
  a22oi sky130_fd_sc_hd__a22oi_2
  xnor2 sky130_fd_sc_hd__xnor2_2
  a21oi sky130_fd_sc_hd__a21oi_2
  buf sky130_fd_sc_hd__buf_2
}
set spare_flop sky130_fd_sc_hd__sdfrtp_1
set spare_writer_registers {u_turn_writer.* u_west_rx.*}
# The clusters beside the writer also hold a second XOR2, because the zone bits at the head of the
# west skid come from size-1 gates that drive no further than about 90 um within the slew limit.
set spare_writer_extra {mux2 sky130_fd_sc_hd__mux2_1 xor2 sky130_fd_sc_hd__xor2_2}

# Scan stitch
set scan_clock_chains {clk 7 hclk 1}

# Detailed placement
set port_buffer_cell sky130_fd_sc_hd__buf_4
set repair_slew_margin 20
set repair_cap_margin 20
set pin_driver_chain {sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
set pin_driver_distance 10.0
set pin_slew_limit 0.04
set detail_max_displacement 200
set east_port_margin 3.0
set east_port_repair_margin 3.25

# Clock tree
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set tie_cell sky130_fd_sc_hd__conb_1
set tie_cell_padding 1
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Skew and slew are set at ss, which keeps the clock slew well under the typical-corner limit
# of 0.15 ns.
set clock_max_skew 0.15
set clock_max_slew 0.2
set cts_setup_margin 0.05
set hold_margin 0.12
set scan_enable_fanout 40
# Routing made a macro clock up to 0.19 ns later against its capture registers than placement
# estimated, so the tree keeps this lead at the corner where it is smallest.
set macro_clock_lead 0.15
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_16
set macro_clock_reach 60.0
set macro_clock_rounds 8
set east_port_registers {u_east_tx.east_tdata* u_east_tx.east_tuser* u_east_tx.east_tlast* u_east_tx.east_tvalid*}

# Global route
set macro_antenna_lef $build_dir/lef/$macro_master.lef
set clock_routing_layers met3-met4
# The 60 um gaps between the macros carry the side address pins, the macro clocks, the bridge
# buses and the south clock and test pins, and overflow with any larger cut. Detailed routing
# closes without the reserve.
set route_layer_adjustments {met1 0.05 met2 0.0 met3 0.0 met4 0.0}
set congestion_iterations 100
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set route_setup_margin 0.0
# Extraction after routing read some long data nets 3% over the limit that global routing had met
# at the placement's margin of 20%.
set route_slew_margin 40

# Detailed route
set route_bottom_layer met1
set route_top_layer met4
set antenna_rounds 3

# Finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
