# Loksa-BF functional ECO, detailed route
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]

# Read the global routes of the ECO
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
puts "eco_route: read $build_dir/7_global_route.odb"
set block [ord::get_db_block]

# Route the nets that the ECO left without wires
set drc_report $build_dir/8_detail_route_drc.rpt
set route_options [list -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
detailed_route {*}$route_options
write_db $build_dir/eco_4_detail_route.odb
puts "eco_route: wrote $build_dir/eco_4_detail_route.odb"

# Repair the antennas and route again
# Only the diodes are placed, with every other cell locked, so that no cell of the start moves.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "eco_route: $antenna_nets nets over the antenna rules after round $round"
  if {$antenna_nets == 0} break
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$route_options
}

# Count what the router left
set markers 0
if {[file readable $drc_report]} {
  set handle [open $drc_report r]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
stage_result eco_route drc [expr {$markers == 0}] "$markers router violations, report in $drc_report"
set antenna_nets [check_antennas -report_file $build_dir/8_detail_route_antennas.rpt]
stage_result eco_route antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna rules"
check_legal eco_route
check_macros eco_route
puts "eco_route: run time [expr {[clock seconds] - $start}] s"

# Keep a failed route for diagnosis
if {[llength $::stage_failures] > 0} {
  write_db $build_dir/8_detail_route_failed.odb
  puts "eco_route: wrote $build_dir/8_detail_route_failed.odb"
}
finish_stage eco_route
write_db $build_dir/8_detail_route.odb
puts "eco_route: wrote $build_dir/8_detail_route.odb"
