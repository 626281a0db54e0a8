# Loksa-BF global route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]

# Read the clock tree at both corners
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $build_dir/6_cts.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_placement_padding -masters $tie_cell -left $tie_cell_padding -right $tie_cell_padding
puts "global_route: read $build_dir/6_cts.odb"
set block [ord::get_db_block]

# Give the SRAM inputs the gate areas of the run-time abstract
# The database holds the kit's abstract, which has none, so the antenna check and repair would
# pass nets that break the rule at the macro pins.
set gate_areas [dict create]
set handle [open $macro_antenna_lef r]
set pin ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    dict set gate_areas $pin $area
  }
}
close $handle
set master [[ord::get_db] findMaster $macro_master]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $gate_areas $name]} continue
  if {[$mterm hasDefaultAntennaModel]} {
    set model [$mterm getDefaultAntennaModel]
  } else {
    set model [$mterm createDefaultAntennaModel]
  }
  $model addGateAreaEntry [dict get $gate_areas $name]
}
puts "global_route: [dict size $gate_areas] SRAM input pins get a gate area from $macro_antenna_lef"

# Route
# Capacity is cut most on the lower layers, where pin access and the rails crowd the tracks.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/7_global_route_congestion.rpt

# Count the gcells over their adjusted capacity
# The router accepts a route whose edges exceed the adjusted capacity while raw tracks are left,
# so the entries of its congestion report are counted as overflow.
proc overflow_count {report} {
  if {![file readable $report]} {
    return 0
  }
  set handle [open $report r]
  set count [llength [regexp -all -inline -line {^violation type:} [read $handle]]]
  close $handle
  return $count
}

# Route, and stop the stage on overflow
proc route_checked {when args} {
  global congestion_report
  file delete $congestion_report
  set failed [catch {global_route {*}$args -congestion_report_file $congestion_report} message]
  set overflow [overflow_count $congestion_report]
  stage_result global_route overflow [expr {!$failed && $overflow == 0}] \
    "$overflow congested gcells $when, report in $congestion_report"
  if {$failed || $overflow > 0} {
    finish_stage global_route
  }
}

# Repair slew, load and fanout, scan enable included
# Scan enable is held by case analysis in both modes, which hides its slew from the repair, so the
# case is lifted for the repair and set again by the constraints.
proc repair_limits {} {
  global scan_enable_port route_slew_margin repair_cap_margin sdc_file
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

route_checked "after the first route" -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
report_wns -max -digits 3
report_worst_slack -min -digits 3

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
set antenna_nets [check_antennas -report_file $build_dir/7_global_route_antennas.rpt]
puts "global_route: $antenna_nets nets over the antenna rules after repair"

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits

# Bound the path into the east port register with a margin in hand
# The rev B rounding and saturation will be added to it, so the tighter bound holds during repair.
set east_port_pins [get_pins -of_objects [get_cells $east_port_registers] -filter "name == D"]
set_max_delay [expr {[get_property [get_clocks clk] period] - $east_port_repair_margin}] -to $east_port_pins
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
unset_path_exceptions -setup -to $east_port_pins
repair_timing -hold -hold_margin $hold_margin

# Repair the limits again on the buffers that timing repair added
repair_limits
detailed_placement -max_displacement $detail_max_displacement
route_checked "after timing repair" -end_incremental

# Repair the limits on the rerouted nets
# The incremental route can lead a repaired net round a macro row, so its slew is read again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
detailed_placement -max_displacement $detail_max_displacement
route_checked "after the last repair" -end_incremental
estimate_parasitics -global_routing

# Report timing at both corners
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
    puts [format "global_route: %s %s worst slack %.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Check the margin for the rev B output logic
set east_path [lindex [find_timing_paths -to [get_pins -of_objects [get_cells $east_port_registers] -filter "name == D"] -path_delay max -group_path_count 1] 0]
set east_slack [get_property $east_path slack]
stage_result global_route east_margin [expr {$east_slack >= $east_port_margin}] \
  [format "setup slack into the east port register %.3f ns, at least %.1f ns" $east_slack $east_port_margin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_global_route_limits.rpt
report_design_area

# Check and save
set antenna_nets [check_antennas -report_file $build_dir/7_global_route_antennas.rpt]
puts "global_route: $antenna_nets nets over the antenna rules before detailed routing"
check_unconstrained global_route
check_macros global_route
check_supplies global_route
set_placement_padding -masters $tie_cell -left 0 -right 0
check_legal global_route
puts "global_route: run time [expr {[clock seconds] - $start}] s"
finish_stage global_route
write_db $build_dir/7_global_route.odb
puts "global_route: wrote $build_dir/7_global_route.odb"
