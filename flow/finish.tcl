# Loksa-BF final layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]

# Read the routed layout at both corners
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $build_dir/8_detail_route.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
puts "finish: read $build_dir/8_detail_route.odb"

# Fill the rows
# Only plain fill cells are used, because decap cells put in after routing can break spacing to
# the wires.
filler_placement $fill_cells
global_connect

# Check the final layout
check_macros finish
check_supplies finish
check_legal finish
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]
stage_result finish antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna rules"
check_unconstrained finish

# Check that no net has the name of an instance
# Netlist readers refuse a wire and an instance of one name in a module.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
stage_result finish names [expr {[llength $clashes] == 0}] \
  "[llength $clashes] nets named like an instance[expr {[llength $clashes] ? ": [lrange $clashes 0 4]" : ""}]"
report_design_area
finish_stage finish

# Save the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: wrote $build_dir/final.odb, .def and .v"

# Report timing at both corners on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_wns -max -digits 3
report_tns -max -digits 3
set report $build_dir/final_timing.rpt
file delete $report
foreach corner {ss ff} {
  foreach delay {max min} {
    set path ""
    foreach candidate [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    puts [format "finish: %s %s worst slack %.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "finish: paths in $report"
puts "finish: run time [expr {[clock seconds] - $start}] s"
