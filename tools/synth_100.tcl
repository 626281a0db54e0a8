# Loksa-BF-100 synthesis

# Take the arguments from the make include
lassign $argv top netlist reports sdc threads
set rtl_files [lrange $argv 5 end]
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macro sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $threads
file mkdir $reports [file dirname $netlist]

# Libraries, slow corner first
read_liberty $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_lib/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
set_dont_use {*probe* *lpflow*}

# Layout estimate from the technology
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $kit_lib/sky130_sram_macros/lef/$macro.lef

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$rtl_files
link_design $top
puts "synthesis: read [llength $rtl_files] files for $top"

# Clock gates and tie cells are instantiated by the RTL and kept as they are
# The revision's tie cells must reach the read mux as nets, so that a metal-only change can flip a
# bit by joining the cell's other output.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb*"]

# Constraints in the functional mode
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# Build the core logic for a shorter clock than sign-off's
# The clock tree takes about 0.3 ns of skew from every logic-bound path after placement, and the
# synthesizer sizes each path only to the clock that it is given.
set synthesis_margin 0.4
set_clock_uncertainty -setup [expr {0.35 + $synthesis_margin}] [get_clocks clk]
puts "synthesis: clk built with $synthesis_margin ns of setup margin beyond sign-off's uncertainty"

# Build
synthesize
write_netlist $netlist
puts "synthesis: wrote $netlist"

# Reports
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 10 -group_path_count 5 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
puts "synthesis: reports in $reports"
