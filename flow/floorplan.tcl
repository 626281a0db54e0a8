# Loksa-BF floorplan
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the design
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_verilog $netlist
link_design $design_top
set ::SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
puts "floorplan: read $netlist"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[$db getTech] getManufacturingGrid]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}
proc on_grid {value} {
  global grid dbu
  expr {round($value * $dbu / $grid) * $grid / double($dbu)}
}

# Size the core from the macro rows and the channels between them
set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_height [snap [expr {2 * $outer_channel + 2 * $macro_height + $middle_band}] $row_height]
set margin_y [snap $core_margin $row_height]
set margin_x [snap $core_margin $site_width]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [snap [expr {$die_aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Find the macros by master and sort them into their rows by instance name
set turn_banks {}
set coef_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {[string match *lane* [$inst getName]]} {
    lappend coef_banks $inst
  } else {
    lappend turn_banks $inst
  }
}
set turn_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $turn_banks]
set coef_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coef_banks]
if {[llength $turn_banks] != 4 || [llength $coef_banks] != 3} {
  error "expected 4 corner-turn and 3 coefficient macros, found [llength $turn_banks] and [llength $coef_banks]"
}

# Align the macro top edges 0.8 um above a multiple of 6.9 um, where their pins route cleanly
proc macro_bottom {top_wanted} {
  global macro_edge_pitch macro_edge_offset macro_height
  set top [expr {round(($top_wanted - $macro_edge_offset) / $macro_edge_pitch) * $macro_edge_pitch + $macro_edge_offset}]
  on_grid [expr {$top - $macro_height}]
}
set row_span [expr {4 * $macro_width + 3 * $bank_gap}]
set row_x0 [expr {$core_x0 + [snap [expr {($core_width - $row_span) / 2}] $site_width]}]
set south_y [macro_bottom [expr {$core_y0 + $outer_channel + $macro_height}]]
set north_y [macro_bottom [expr {$core_y1 - $outer_channel}]]

# Place corner-turn banks in the south row, read ports facing north
set index 0
foreach inst $turn_banks {
  set x [on_grid [expr {$row_x0 + $index * ($macro_width + $bank_gap)}]]
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Place coefficient banks in the north row over their lanes, read ports facing south
set lane_width [expr {$row_span / 3}]
set index 0
foreach inst $coef_banks {
  set x [on_grid [expr {$row_x0 + ($index + 0.5) * $lane_width - $macro_width / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  incr index
}
foreach inst [concat $turn_banks $coef_banks] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f, top %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set band_y0 [expr {$south_y + $macro_height}]
set band_y1 $north_y

# Cut rows around the macros with their halos
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width
foreach inst [concat $turn_banks $coef_banks] {
  set_macro_halo -macro_name [$inst getName] -halo $macro_halo
}

# Keep channels and bank gaps free of logic during global placement
proc soft_blockage {x0 y0 x1 y1} {
  global dbu block
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set row_x1 [expr {$row_x0 + $row_span}]
soft_blockage $row_x0 $core_y0 $row_x1 $south_y
for {set gap 1} {$gap < 4} {incr gap} {
  set x0 [expr {$row_x0 + $gap * $macro_width + ($gap - 1) * $bank_gap}]
  soft_blockage $x0 $south_y [expr {$x0 + $bank_gap}] $band_y0
}
set ahb_x0 [expr {($core_x0 + $core_x1 - $ahb_window) / 2}]
set ahb_x1 [expr {$ahb_x0 + $ahb_window}]
set north_top [expr {$north_y + $macro_height}]
soft_blockage $row_x0 $north_top $ahb_x0 $core_y1
soft_blockage $ahb_x1 $north_top $row_x1 $core_y1

# Reserve driver sites beside the slew-limited SRAM pins
# Each group of limited pins on one macro edge gets a hard blockage just outside the halo, which
# global placement leaves empty; the next stage lifts it so that repair can put drivers there.
set driver_sites 0
foreach inst [concat $turn_banks $coef_banks] {
  set box [$inst getBBox]
  set groups {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set limited 0
    foreach pattern $slew_limited_pins {
      if {[string match $pattern $name]} { set limited 1 }
    }
    if {!$limited} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      set side left
      set position [$pin yMin]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set side right
      set position [$pin yMin]
    } elseif {[$pin yMin] <= [$box yMin]} {
      set side bottom
      set position [$pin xMin]
    } else {
      set side top
      set position [$pin xMin]
    }
    dict lappend groups $side $position
  }
  dict for {side positions} $groups {
    set positions [lsort -integer $positions]
    set start [lindex $positions 0]
    set last $start
    foreach position [concat [lrange $positions 1 end] [list inf]] {
      if {$position ne "inf" && ($position - $last) < 20 * $dbu} {
        set last $position
        continue
      }
      set from [expr {double($start) / $dbu - $driver_site_reach}]
      set to [expr {double($last) / $dbu + $driver_site_reach}]
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      lassign $macro_halo halo_x halo_y
      switch $side {
        left { set area [list [expr {$x0 - $halo_x - $driver_site_depth}] $from [expr {$x0 - $halo_x}] $to] }
        right { set area [list [expr {$x1 + $halo_x}] $from [expr {$x1 + $halo_x + $driver_site_depth}] $to] }
        bottom { set area [list $from [expr {$y0 - $halo_y - $driver_site_depth}] $to [expr {$y0 - $halo_y}]] }
        top { set area [list $from [expr {$y1 + $halo_y}] $to [expr {$y1 + $halo_y + $driver_site_depth}]] }
      }
      lassign $area ax0 ay0 ax1 ay1
      set ax0 [expr {max($ax0, $core_x0)}]
      set ay0 [expr {max($ay0, $core_y0)}]
      set ax1 [expr {min($ax1, $core_x1)}]
      set ay1 [expr {min($ay1, $core_y1)}]
      odb::dbBlockage_create $block [expr {round($ax0 * $dbu)}] [expr {round($ay0 * $dbu)}] \
        [expr {round($ax1 * $dbu)}] [expr {round($ay1 * $dbu)}]
      incr driver_sites
      set start $position
      set last $position
    }
  }
}
puts "floorplan: $driver_sites driver site groups reserved beside slew-limited SRAM pins"

# Pins by interface and edge
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set die_middle [expr {$die_width / 2}]
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend found [get_full_name $port] }
  }
  return $found
}
set west_ports [ports_matching west_*]
set east_ports [ports_matching east_*]
set ahb_ports [ports_matching {hclk hresetn hsel hready hwrite haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*}]
set clock_ports [ports_matching {clk rst_n}]
set test_ports [ports_matching {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$band_middle - $pin_spread}]-[expr {$band_middle + $pin_spread}]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {$band_middle - $pin_spread}]-[expr {$band_middle + $pin_spread}]
set_io_pin_constraint -pin_names $ahb_ports \
  -region top:[expr {$die_middle - $pin_spread / 2}]-[expr {$die_middle + $pin_spread / 2}]
set_io_pin_constraint -pin_names $clock_ports \
  -region bottom:[expr {$die_middle - 20}]-[expr {$die_middle + 20}]
set_io_pin_constraint -pin_names $test_ports \
  -region bottom:[expr {$die_middle + 40}]-[expr {$die_middle + 40 + $pin_spread / 2}]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
puts "floorplan: placed [llength [get_ports *]] pins"

# Give every tied input its own tie cell
repair_tie_fanout

# Save
write_db $build_dir/1_floorplan.odb
puts "floorplan: wrote $build_dir/1_floorplan.odb"
