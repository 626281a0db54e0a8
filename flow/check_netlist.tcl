# Loksa-BF netlist check
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_verilog $netlist
link_design $design_top
set ::SIGNOFF_MODE func
read_sdc $sdc_file
puts "synthesis: read $netlist"

# Check the constraints on it
check_unconstrained synthesis
finish_stage synthesis
