# Loksa-BF tap cells
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the floorplan
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/1_floorplan.odb
puts "taps: read $build_dir/1_floorplan.odb"

# Place taps
# Rows were cut around the macro halos, and pieces under 14 um dropped, so every row left gets taps.
tapcell -tapcell_master $tap_master -distance $tap_distance
set taps [llength [get_cells -filter "ref_name == $tap_master"]]
puts "taps: placed $taps tap cells"

# Save
write_db $build_dir/2_taps.odb
puts "taps: wrote $build_dir/2_taps.odb"
