# Loksa-BF scan stitch
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the placement with its spare cells
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/4_2_spares.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
puts "scan_stitch: read $build_dir/4_2_spares.odb"

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Check and save
check_unconstrained scan_stitch
check_macros scan_stitch
check_supplies scan_stitch floorplan
finish_stage scan_stitch
write_db $build_dir/4_3_scan_stitch.odb
puts "scan_stitch: wrote $build_dir/4_3_scan_stitch.odb"
