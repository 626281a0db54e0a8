# Loksa-BF-100 global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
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

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Free the east transmitter's and the port 0 capture registers after global placement
# The regions only gather them. Detailed placement keeps every other cell out of a region, which
# would push the transmitter's logic, the drivers at the macro pins and the cells of a later ECO
# away from these registers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set name [$group getName]
  if {$name ne "east_tx" && ![string match port0_* $name]} continue
  set region [$block findRegion $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "global_place: region $name released"
}

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area

# Check and save
check_unconstrained global_place
check_macros global_place
check_supplies global_place floorplan
finish_stage global_place
write_db $build_dir/4_1_global_place.odb
puts "global_place: wrote $build_dir/4_1_global_place.odb"
