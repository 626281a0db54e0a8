# Loksa-BF scan swap
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the floorplan
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/1_1_floorplan.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
puts "scan_swap: read $build_dir/1_1_floorplan.odb"

# Swap every flop for its scan twin
set scan_replace_report $build_dir/scan_replace.rpt
source [file join [file dirname [info script]] scan_replace.tcl]

# Check and save
check_unconstrained scan_swap
check_macros scan_swap
check_supplies scan_swap
finish_stage scan_swap
write_db $build_dir/1_2_scan_swap.odb
puts "scan_swap: wrote $build_dir/1_2_scan_swap.odb"
