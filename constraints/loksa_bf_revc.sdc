# Loksa-BF rev C timing constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 11.764
  set ahb_period 20.0
} else {
  set core_period 40.0
  set ahb_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
if {$mode eq "func"} {
  # Scan enable and the reset bypass are held off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The tester holds scan enable and the reset bypass on while it shifts.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Interface ports
set west_inputs [get_ports {west_tvalid west_tdata[*] west_tuser[*] west_tlast}]
set west_outputs [get_ports west_tready]
set east_inputs [get_ports east_tready]
set east_outputs [get_ports {east_tvalid east_tdata[*] east_tuser[*] east_tlast}]
set ahb_inputs [get_ports {hresetn hsel hready hwrite haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_input [get_ports {scan_in[7]}]
set ahb_scan_output [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $west_inputs $east_inputs $ahb_inputs $core_inputs $ahb_scan_input]
if {$mode eq "func"} {
  set_load 0.010 [concat $west_outputs $east_outputs $core_outputs $ahb_scan_output]
  set_load 0.020 $ahb_outputs
} else {
  set_load 0.010 [concat $west_outputs $east_outputs $ahb_outputs $core_outputs $ahb_scan_output]
}

# Slew limit
# Half the kit's 1.5 ns limit; it also bounds the SRAM address and mask pins wherever their
# own 0.04 ns limit cannot be met.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have only a typical view, so they take twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

if {$mode eq "func"} {
  # West stream
  set_input_delay {*}$core_outside -max 4.1 $west_inputs
  set_input_delay {*}$core_outside -min 0.0 $west_inputs
  set_output_delay {*}$core_outside -max 4.1 $west_outputs
  set_output_delay {*}$core_outside -min 0.0 $west_outputs

  # East stream
  set_input_delay {*}$core_outside -max 4.7 $east_inputs
  set_input_delay {*}$core_outside -min 0.0 $east_inputs
  set_output_delay {*}$core_outside -max 4.7 $east_outputs
  set_output_delay {*}$core_outside -min 0.0 $east_outputs

  # AHB-Lite, reset release included
  set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
  set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
  set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
  set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

  # Core reset and test ports
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_inputs
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
  set_input_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] $ahb_scan_input
  set_input_delay {*}$ahb_outside -min 0.0 $ahb_scan_input
  set_output_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] $ahb_scan_output
  set_output_delay {*}$ahb_outside -min 0.0 $ahb_scan_output
} else {
  # Tester on every port
  set core_ports_in [concat $west_inputs $east_inputs $core_inputs]
  set core_ports_out [concat $west_outputs $east_outputs $core_outputs]
  set_input_delay {*}$core_outside -max 16.0 $core_ports_in
  set_input_delay {*}$core_outside -min 0.0 $core_ports_in
  set_output_delay {*}$core_outside -max 16.0 $core_ports_out
  set_output_delay {*}$core_outside -min 0.0 $core_ports_out
  set_input_delay {*}$ahb_outside -max 16.0 [concat $ahb_inputs $ahb_scan_input]
  set_input_delay {*}$ahb_outside -min 0.0 [concat $ahb_inputs $ahb_scan_input]
  set_output_delay {*}$ahb_outside -max 16.0 [concat $ahb_outputs $ahb_scan_output]
  set_output_delay {*}$ahb_outside -min 0.0 [concat $ahb_outputs $ahb_scan_output]
}

# Clock crossing
# The held request bus (address, write flag, write data) is stable from the request toggle until
# the acknowledge comes back, three synchronizer stages later, so one core period bounds its skew.
# The toggle and the reset into the bridge synchronizer cross under the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning on this crossing, since the capture is asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core half holds the response (error flag, read data) while the acknowledge toggle crosses
# back, so the response bus takes the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning on the return crossing either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
