# Loksa-BF detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]

# Read the global routes at both corners
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $build_dir/7_global_route.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
puts "detail_route: read $build_dir/7_global_route.odb"

# Route
set drc_report $build_dir/8_detail_route_drc.rpt
set route_options [list -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
detailed_route {*}$route_options

# Repair the antennas that routing left, and route again
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "detail_route: $antenna_nets nets over the antenna rules after round $round"
  if {$antenna_nets == 0} break
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $detail_max_displacement
  detailed_route {*}$route_options
}

# Count what the router left
set markers 0
if {[file readable $drc_report]} {
  set handle [open $drc_report r]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
stage_result detail_route drc [expr {$markers == 0}] "$markers router violations, report in $drc_report"

# Report timing at both corners on the routed wires
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
foreach corner {ss ff} {
  foreach delay {max min} {
    set path ""
    foreach candidate [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    puts [format "detail_route: %s %s worst slack %.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Check the margin for the rev B output logic
set east_path [lindex [find_timing_paths -to [get_pins -of_objects [get_cells $east_port_registers] -filter "name == D"] -path_delay max -group_path_count 1] 0]
set east_slack [get_property $east_path slack]
stage_result detail_route east_margin [expr {$east_slack >= $east_port_margin}] \
  [format "setup slack into the east port register %.3f ns, at least %.1f ns" $east_slack $east_port_margin]
report_design_area

# Check and save
set antenna_nets [check_antennas -report_file $build_dir/8_detail_route_antennas.rpt]
stage_result detail_route antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna rules"
check_unconstrained detail_route
check_macros detail_route
puts "detail_route: run time [expr {[clock seconds] - $start}] s"

# Keep a failed route for diagnosis
if {[llength $::stage_failures] > 0} {
  write_db $build_dir/8_detail_route_failed.odb
  puts "detail_route: wrote $build_dir/8_detail_route_failed.odb"
}
finish_stage detail_route
write_db $build_dir/8_detail_route.odb
puts "detail_route: wrote $build_dir/8_detail_route.odb"
