# Loksa-BF tap cells
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the scan netlist
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/1_2_scan_swap.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
puts "taps: read $build_dir/1_2_scan_swap.odb"
set block [ord::get_db_block]

# Place taps
# Rows were cut around the macro halos, and pieces under 14 um dropped, so every row left gets taps.
tapcell -tapcell_master $tap_master -distance $tap_distance
set taps [llength [get_cells -filter "ref_name == $tap_master"]]
puts "taps: placed $taps tap cells"

# Measure the starting utilization
set dbu [$block getDbUnitsPerMicron]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macros" : ([$master getName] eq $tap_master ? "taps" : "cells")}]
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "taps: starting utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f over core %.1f um2)" \
  [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}] \
  [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]

# Check and save
global_connect
check_unconstrained taps
check_macros taps
check_supplies taps
finish_stage taps
write_db $build_dir/2_taps.odb
puts "taps: wrote $build_dir/2_taps.odb"
