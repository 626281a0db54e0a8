# Synthesis with every register kept, for RTL equivalence

# Take the arguments from the make include
lassign $argv top netlist threads libraries
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# Libraries, the kit's cells first
foreach library $libraries {
  read_liberty $library
}

# Keep equal registers apart too, so that each register of the RTL has its own flip-flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top
puts "synthesis: read [llength $rtl_files] files for $top"

synthesize
write_netlist $netlist
puts "synthesis: wrote $netlist"
