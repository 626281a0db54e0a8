# Loksa-BF global placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the grid
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/3_pdn.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
puts "global_place: read $build_dir/3_pdn.odb"

# Swap scan flops
set scan_replace [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $scan_replace]} {
  puts "global_place: sourcing $scan_replace"
  source $scan_replace
}

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch scan chains by location
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  puts "global_place: sourcing $scan_stitch"
  source $scan_stitch
}

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area

# Connect the supplies of new cells and save
global_connect
write_db $build_dir/4_global_place.odb
puts "global_place: wrote $build_dir/4_global_place.odb"
