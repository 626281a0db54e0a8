# Loksa-BF metal-only change, held-net route
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]
set eco_dir [file dirname [file normalize [info script]]]
foreach name {METAL_START METAL_PATCHED METAL_NETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "metal_route: $name must name a readable file"
  }
}
set macro_view [expr {[info exists ::env(METAL_MACRO_LEF)] ? $::env(METAL_MACRO_LEF) : $macro_antenna_lef}]

# Read the changed nets
set changed [dict create]
set handle [open $::env(METAL_NETS) r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    dict set changed $name 1
  }
}
close $handle
if {[dict size $changed] == 0} {
  error "metal_route: no nets in $::env(METAL_NETS)"
}
puts "metal_route: [dict size $changed] changed nets in $::env(METAL_NETS)"

# Read the patched layout in a scratch session
# The SRAM view with gate areas on its inputs is read so that the antenna checks see the macro pins.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_view
read_def $::env(METAL_PATCHED)
puts "metal_route: read $::env(METAL_PATCHED)"
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Clear any wiring that the patch left on the changed nets
# Nets are kept by their names in the database, which may lack the escapes of the list.
set changed_nets {}
set changed_names [dict create]
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "metal_route: $name is not in the patched layout"
    continue
  }
  dict set changed_names [$net getName] 1
  if {[$net isSpecial]} {
    error "metal_route: $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "metal_route: $name still had wiring, which is removed"
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $net
}

# Hold every other net as special wiring
# The router keeps special wiring as it is and routes around it, while it may move the wires of
# ordinary nets to make room, the clock nets included.
set held 0
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring, $held_shapes shapes"

# Route the changed nets globally
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/metal_route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file readable $congestion_report]} {
  set handle [open $congestion_report r]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $handle]]]
  close $handle
}
stage_result metal_route overflow [expr {$overflow == 0}] "$overflow congested gcells, report in $congestion_report"

# Repair the antennas by layer changes alone
# A diode or a repeater would be a new cell on the base layers.
repair_antennas $diode_cell -jumper_only -ratio_margin $antenna_ratio_margin

# Route them in detail
set drc_report $build_dir/metal_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
if {![file exists $drc_report]} {
  error "metal_route: the router wrote no report $drc_report"
}
set handle [open $drc_report r]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
stage_result metal_route drc [expr {$markers == 0}] "$markers router violations, report in $drc_report"

# Check the antennas of the changed nets
# The check also reads the held wiring, whose faults are the start's and are left to the check of
# the final layout.
set antenna_report $build_dir/metal_route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set failing {}
foreach net $changed_nets {
  if {[check_antennas -net [$net getName]] > 0} {
    lappend failing [$net getName]
  }
}
puts "metal_route: $antenna_nets nets over the antenna rules in the scratch layout, report in $antenna_report"
stage_result metal_route antennas [expr {[llength $failing] == 0}] \
  "[llength $failing] changed nets over the antenna rules after routing alone[expr {[llength $failing] ? ": [join $failing {, }]" : ""}]"
if {[llength $failing] > 0} {
  puts "metal_route: routing alone does not meet the antenna rules on [join $failing {, }], and a diode would be a new cell"
}
set cells [llength [$block getInsts]]
stage_result metal_route cells [expr {$cells == $start_cells}] "$cells cells after routing, $start_cells in the patched layout"

# Write the scratch layout, and stop here on a failed route
# The held wiring is dropped first: only the changed nets are taken from this file, and a DEF
# can't hold the router's small patches as special wires (ODB-0465).
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
set scratch_def $build_dir/metal_route_scratch.def
write_def $scratch_def
puts "metal_route: wrote $scratch_def"
finish_stage metal_route

# Splice the new wiring into the patched layout and compare with the start
set final_def $build_dir/final.def
file delete $final_def
set failed [catch {exec python3 [file join $eco_dir splice_def.py] --start $::env(METAL_START) --patched $::env(METAL_PATCHED) \
  --routed $scratch_def --nets $::env(METAL_NETS) --out $final_def 2>@1} output]
puts $output
stage_result metal_route held [expr {!$failed && [file exists $final_def]}] \
  "untouched nets, special nets, components and fill [expr {$failed ? "differ from" : "equal"}] $::env(METAL_START)"
finish_stage metal_route

# Read the final layout afresh
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $final_def
puts "metal_route: read $final_def"
set block [ord::get_db_block]

# Connect the supply pins again
# The DEF's wildcard supply connections are not kept as rules by the reader, so the database of a
# later stage would find every supply pin open.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
check_supplies metal_route

# Count the pieces of a net that its metal leaves apart, beyond the first
# Pins, wires and the boxes of each via are joined where they touch on a layer.
proc net_opens {net} {
  set shapes {}
  set pins 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list pin$pins [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr pins
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list pin$pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr pins
  }
  if {[$net getWire] ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      incr count
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list wire$count [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend shapes [list wire$count [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Join the touching shapes, and count the groups left
  set labels [lmap item $shapes {lindex $item 0}]
  for {set a 0} {$a < [llength $shapes]} {incr a} {
    lassign [lindex $shapes $a] name layer ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < [llength $shapes]} {incr b} {
      lassign [lindex $shapes $b] other other_layer bx0 by0 bx1 by1
      set mine [lindex $labels $a]
      set theirs [lindex $labels $b]
      if {$mine ne $theirs && $layer eq $other_layer && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set labels [lmap label $labels {expr {$label eq $theirs ? $mine : $label}}]
      }
    }
  }
  return [expr {[llength [lsort -unique $labels]] - 1}]
}

# Check the layers and the connections of the changed nets
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $route_bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $route_top_layer] getRoutingLevel]
set outside {}
set open_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set opens [net_opens $net]
  if {$opens > 0} {
    lappend open_nets "$name ($opens)"
  }
  if {[$net getWire] eq "NULL"} {
    puts [format "metal_route: %-40s %3d pins, no wiring" $name [llength [$net getITerms]]]
    continue
  }
  set levels {}
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
      if {$level > $highest} {
        lappend outside "$name via [$via getName]"
      }
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend outside "$name [[$shape getTechLayer] getName] wire"
      }
      dict set levels [[$shape getTechLayer] getName] 1
    }
  }
  puts [format "metal_route: %-40s %3d pins %8.1f um on %s" $name [llength [$net getITerms]] \
    [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}] [lsort [dict keys $levels]]]
}
stage_result metal_route opens [expr {[llength $open_nets] == 0}] \
  "[llength $open_nets] changed nets with pieces not joined[expr {[llength $open_nets] ? ": [lrange $open_nets 0 4]" : ""}]"
stage_result metal_route layers [expr {[llength $outside] == 0}] \
  "[llength $outside] shapes of the changed nets outside $route_bottom_layer to $route_top_layer[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"

# Check the whole final layout
set final_drc $build_dir/final_drc.rpt
file delete $final_drc
drt::check_drc -output_file $final_drc
if {![file exists $final_drc]} {
  error "metal_route: the check wrote no report $final_drc"
}
set handle [open $final_drc r]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
stage_result metal_route final_drc [expr {$markers == 0}] "$markers violations in the final layout, report in $final_drc"
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]
stage_result metal_route final_antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna rules in the final layout"

# Check slew and capacitance at ss on extracted wires
# A spare that joins an existing net lengthens it, and only the driver that the start gave that
# net drives the longer wire. The kit's largest-capacitance rules are used, as in sign-off, and
# the timer reads them back from a SPEF, because the extraction alone leaves its wires out.
read_liberty $slow_lib
read_liberty $macro_lib
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $slow_rc_rules
write_spef $build_dir/metal_route_ss.spef
read_spef $build_dir/metal_route_ss.spef
set slew_faults [sta::max_slew_violation_count]
set capacitance_faults [sta::max_capacitance_violation_count]
stage_result metal_route electrical [expr {$slew_faults == 0 && $capacitance_faults == 0}] \
  "$slew_faults pins over their slew limit and $capacitance_faults over their capacitance limit at ss"
if {$slew_faults > 0} {
  report_check_types -max_slew -violators
}
puts "metal_route: run time [expr {[clock seconds] - $start}] s"

# Keep a failed layout for diagnosis only
if {[llength $::stage_failures] > 0} {
  file rename -force $final_def $final_def.failed
  puts "metal_route: kept the failed layout as $final_def.failed"
}
finish_stage metal_route

# Save the database and netlist
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
puts "metal_route: wrote $build_dir/final.odb, .def and .v"
