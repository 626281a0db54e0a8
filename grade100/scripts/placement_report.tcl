# Loksa-BF-100 placement report by class of path
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stage_checks.tcl]
set_thread_count $threads

# Read one stage of the flow at ss
set stage [expr {[info exists ::env(PLACEMENT_STAGE)] ? $::env(PLACEMENT_STAGE) : "7_global_route"}]
set layout $build_dir/$stage.odb
if {![file readable $layout]} {
  puts "placement_report: FAIL $layout not found"
  exit 1
}
read_liberty $slow_lib
read_liberty $macro_lib
read_db $layout
set ::SIGNOFF_MODE func
set tree_built [expr {[lsearch -exact {1_1_floorplan 1_2_scan_swap 2_taps 3_pdn 4_1_global_place 4_2_spares 4_3_scan_stitch 5_detail_place} $stage] < 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
estimate_parasitics -placement
puts "placement_report: $layout at ss, placement parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Measure a net: routed length where it is routed, else its bounding box
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list routed [um [$wire getLength]]]
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    lassign [box_list [[$iterm getInst] getBBox]] ax0 ay0 ax1 ay1
    set cx [expr {($ax0 + $ax1) / 2}]
    set cy [expr {($ay0 + $ay1) / 2}]
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
      set cx [expr {($px0 + $px1) / 2}]
      set cy [expr {($py0 + $py1) / 2}]
    }
    set x0 [expr {min($x0, $cx)}]
    set y0 [expr {min($y0, $cy)}]
    set x1 [expr {max($x1, $cx)}]
    set y1 [expr {max($y1, $cy)}]
  }
  foreach bterm [$net getBTerms] {
    lassign [box_list [$bterm getBBox]] px0 py0 px1 py1
    set x0 [expr {min($x0, ($px0 + $px1) / 2)}]
    set y0 [expr {min($y0, ($py0 + $py1) / 2)}]
    set x1 [expr {max($x1, ($px0 + $px1) / 2)}]
    set y1 [expr {max($y1, ($py0 + $py1) / 2)}]
  }
  if {$x0 == inf} {
    return [list box 0.0]
  }
  list box [um [expr {$x1 - $x0 + $y1 - $y0}]]
}

# Find the database net of a path pin
proc pin_net {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { return NULL }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

# Locate a path pin
proc pin_location {pin} {
  set net [pin_net $pin]
  set name [get_full_name $pin]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set iterm [[$::block findInst $inst_name] findITerm $term_name]
    lassign [box_list [$iterm getBBox]] x0 y0 x1 y1
  } else {
    lassign [box_list [[$::block findBTerm $name] getBBox]] x0 y0 x1 y1
  }
  list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]
}

# Report the worst setup path of a class with the wire on it
set summary {}
proc report_class {name options} {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "placement_report: %-28s no path" $name]
    lappend ::summary [list $name none]
    return
  }
  set path [lindex $paths 0]
  set nets {}
  foreach point [get_property $path points] {
    set net [pin_net [get_property $point pin]]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set total 0.0
  set longest 0.0
  set longest_name ""
  set kind box
  foreach net $nets {
    lassign [net_length $net] kind length
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
      set longest_name [$net getName]
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_location $start] sx sy
  lassign [pin_location $end] ex ey
  set slack [get_property $path slack]
  puts [format "placement_report: %-28s slack %7.3f ns  %2d nets %7.1f um (%s), longest %6.1f um %s, from (%.0f %.0f) to (%.0f %.0f)" \
    $name $slack [llength $nets] $total $kind $longest $longest_name $sx $sy $ex $ey]
  puts [format "placement_report: %-28s   %s -> %s" "" [get_full_name $start] [get_full_name $end]]
  lappend ::summary [list $name $slack $total $longest]
}

proc data_pins {patterns} {
  get_pins -of_objects [get_cells $patterns] -filter "name == D"
}

# Report the worst path of each class
set coef_banks [get_cells -filter "ref_name == $macro_master" lanes*]
report_class "hresetn crossing" [list -from [get_ports $bridge_reset_port] -to [data_pins $bridge_first_stage]]
foreach lane {0 1 2} {
  set bank [get_cells -filter "ref_name == $macro_master" "lanes\[$lane\]*"]
  report_class "lane $lane coefficient capture" [list -from $bank -to [data_pins "lanes\[$lane\]*u_coef_bank.coefficient*"]]
}
set banks [get_cells -filter "ref_name == $macro_master"]
report_class "port 0 capture" [list -from $banks -to [data_pins {lanes*u_coef_bank.port0_data* u_turn_buffer.*port0_data*}]]
report_class "register read" [list -to [data_pins u_control_regs.response_rdata*]]
report_class "bank select" [list -to [data_pins u_turn_buffer.sample*]]
foreach lane {0 1 2} {
  report_class "lane $lane broadcast" [list -to [data_pins "lanes\[$lane\]*u_complex_mac.input*"]]
}
foreach lane {0 1 2} {
  report_class "lane $lane phase path" [list -to [data_pins "lanes\[$lane\]*u_phase_unit.* lanes\[$lane\]*u_phasor_table.*"]]
}
foreach lane {0 1 2} {
  set results [get_cells "lanes\[$lane\]*u_complex_mac.result*"]
  report_class "lane $lane accumulator loop" [list -from $results -to [data_pins "lanes\[$lane\]*u_complex_mac.result*"]]
}
report_class "east transmitter" [list -to [data_pins u_east_tx.slot*]]
report_class "east port register" [list -to [data_pins $east_port_registers]]
report_class "west input path" [list -from [get_ports west_*]]
report_class "AHB to core crossing" [list -from [get_clocks hclk] -to [get_clocks clk]]
report_class "core registers" [list -from [all_registers -clock clk] -to [all_registers -clock clk]]

# Sum standard-cell area in bins of the core
# Taps, fill and decap are left out; the density of a bin is its cell area over its row area.
set bin_size 100.0
set bin [expr {round($bin_size * $dbu)}]
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(double($core_x1 - $core_x0) / $bin))}]
set bin_rows [expr {int(ceil(double($core_y1 - $core_y0) / $bin))}]
set cell_area [dict create]
set row_area [dict create]
proc add_overlap {store x0 y0 x1 y1 weight} {
  upvar $store bins
  global bin core_x0 core_y0
  for {set column [expr {($x0 - $core_x0) / $bin}]} {$column <= ($x1 - 1 - $core_x0) / $bin} {incr column} {
    for {set row [expr {($y0 - $core_y0) / $bin}]} {$row <= ($y1 - 1 - $core_y0) / $bin} {incr row} {
      set bx0 [expr {$core_x0 + $column * $bin}]
      set by0 [expr {$core_y0 + $row * $bin}]
      set width [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
      set height [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$width > 0 && $height > 0} {
        set key "$column $row"
        set before [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
        dict set bins $key [expr {$before + $weight * double($width) * $height}]
      }
    }
  }
}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] x0 y0 x1 y1
  add_overlap row_area $x0 $y0 $x1 $y1 1
}
set groups {lane0 lanes?0?.* lane1 lanes?1?.* lane2 lanes?2?.* east {u_east_tx*} west {u_west_rx* u_turn_writer*} \
  turn {u_turn_buffer*} ahb {u_ahb_port* u_control_regs* u_cdc_bridge* u_bridge_reset*}}
set group_sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tap|fill|decap)} [$master getName]]} continue
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  add_overlap cell_area $x0 $y0 $x1 $y1 1
  set plain_name [string map {\\ ""} [$inst getName]]
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        dict incr group_sums "$group count"
        dict set group_sums "$group x" [expr {([dict exists $group_sums "$group x"] ? [dict get $group_sums "$group x"] : 0.0) + ($x0 + $x1) / 2.0}]
        dict lappend group_sums "$group xs" [expr {($x0 + $x1) / 2}]
        break
      }
    }
  }
}

# Report the bins of the middle band
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [macro_insts] {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {[string match *lane* [$inst getName]]} {
    set band_y1 [expr {min($band_y1, $y0)}]
  } else {
    set band_y0 [expr {max($band_y0, $y1)}]
  }
}
set densities {}
set thirds {0 0.0 1 0.0 2 0.0}
set third_rows {0 0.0 1 0.0 2 0.0}
set third_width [expr {double($core_x1 - $core_x0) / 3}]
set all_cells 0.0
dict for {key area} $row_area {
  lassign $key column row
  set by0 [expr {$core_y0 + $row * $bin}]
  set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0}]
  set all_cells [expr {$all_cells + $cells}]
  set third [expr {min(2, int(($column + 0.5) * $bin / $third_width))}]
  dict set thirds $third [expr {[dict get $thirds $third] + $cells}]
  dict set third_rows $third [expr {[dict get $third_rows $third] + $area}]
  if {$by0 + $bin <= $band_y0 || $by0 >= $band_y1 || $area < 0.5 * $bin * $bin} continue
  lappend densities [list [expr {$cells / $area}] [um [expr {$core_x0 + $column * $bin}]] [um $by0]]
}
set densities [lsort -real -decreasing -index 0 $densities]
set band_count [llength $densities]
set over 0
foreach entry $densities {
  if {[lindex $entry 0] >= 0.6} { incr over }
}
set median [lindex [lindex $densities [expr {$band_count / 2}] 0]]
puts [format "placement_report: density in %d band bins of %.0f um: highest %.2f at (%.0f %.0f), median %.2f, %d bins at 0.60 or more" \
  $band_count $bin_size {*}[lindex $densities 0] $median $over]
puts "placement_report: the ten densest band bins: [join [lmap entry [lrange $densities 0 9] { format {%.2f@(%.0f,%.0f)} {*}$entry }] {, }]"
foreach third {0 1 2} name {west middle east} {
  puts [format "placement_report: %-6s third of the core  %5.1f %% of the cell area, density %.2f over its rows" $name \
    [expr {100 * [dict get $thirds $third] / $all_cells}] [expr {[dict get $thirds $third] / [dict get $third_rows $third]}]]
}

# Report where each group of registers and logic sits along the band
foreach inst [macro_insts] {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {[regexp {lanes\\?\[([0-9])\\?\]} [$inst getName] -> lane]} {
    set bank_x($lane) [list [um $x0] [um $x1]]
  }
}
dict for {group patterns} $groups {
  if {![dict exists $group_sums "$group count"]} continue
  set count [dict get $group_sums "$group count"]
  set xs [lsort -integer [dict get $group_sums "$group xs"]]
  set line [format "placement_report: %-6s %5d cells, x mean %6.0f um, x from %6.0f to %6.0f um (10th to 90th percentile)" \
    $group $count [um [expr {[dict get $group_sums "$group x"] / $count}]] \
    [um [lindex $xs [expr {$count / 10}]]] [um [lindex $xs [expr {$count * 9 / 10}]]]]
  if {[regexp {lane([0-9])} $group -> lane] && [info exists bank_x($lane)]} {
    append line [format ", bank %.0f to %.0f um" {*}$bank_x($lane)]
  }
  puts $line
}

# Report the worst slack at ss
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "placement_report: done"
