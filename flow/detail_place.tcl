# Loksa-BF detailed placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the global placement
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/4_global_place.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
puts "detail_place: read $build_dir/4_global_place.odb"
set block [ord::get_db_block]

# Open the driver sites beside the SRAM pins
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "detail_place: opened $opened driver site groups"

# Map the free sites of the rows
# Taps are the only cells that are legal yet; the driver chains are put on free sites by hand so
# that legalization, which weighs wire length, cannot pull them away from their pins.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the free site nearest to a wanted place, within a few rows of it
proc place_on_free_site {inst x y} {
  global rows taken row_height
  set width [[$inst getMaster] getWidth]
  set row_y [expr {int(floor(double($y) / $row_height + 0.5)) * $row_height}]
  set best {}
  foreach shift {0 -1 1 -2 2 -3 3} {
    set candidate_y [expr {$row_y + $shift * $row_height}]
    if {![dict exists $rows $candidate_y]} continue
    foreach segment [dict get $rows $candidate_y] {
      lassign $segment x0 x1 site orient
      set used [expr {[dict exists $taken $candidate_y] ? [dict get $taken $candidate_y] : {}}]
      for {set offset 0} {$offset < 400} {incr offset} {
        foreach sign {1 -1} {
          set candidate_x [expr {$x0 + (round(double($x - $x0) / $site) + $sign * $offset) * $site}]
          if {$candidate_x < $x0 || $candidate_x + $width > $x1} continue
          set free 1
          foreach interval $used {
            if {$candidate_x < [lindex $interval 1] && $candidate_x + $width > [lindex $interval 0]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          set cost [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate_x $candidate_y $orient]
          }
          break
        }
        if {$best ne "" && [lindex $best 0] <= abs($offset * $site)} break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost found_x found_y orient
  $inst setOrient $orient
  $inst setLocation $found_x $found_y
  $inst setPlacementStatus FIRM
  dict lappend taken $found_y [list $found_x [expr {$found_x + $width}]]
}

# Drive each slew-limited SRAM pin from a chain of inverters in its driver site
# The SRAM measures slew from 10 to 90 %, the kit's cells from 20 to 80 %, so 0.04 ns at the pin is
# 0.03 ns at a driver. At ss only a clkinv_16 next to the pin, fed by clkinv_16 stages, gets there.
# Tied pins never switch and are left alone.
set chain_masters {}
foreach cell $pin_driver_chain {
  lappend chain_masters [[ord::get_db] findMaster $cell]
}
set reach [expr {round(([lindex $macro_halo 0] + 0.5) * $dbu)}]
set driven 0
set chain_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set limited 0
    foreach pattern $slew_limited_pins {
      if {[string match $pattern $name]} { set limited 1 }
    }
    if {!$limited} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set source ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set source [[$load getInst] getMaster] }
    }
    if {$source eq "" || [string match *conb* [$source getName]]} continue

    # Anchor the chain just outside the halo at the pin and step outward
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
    if {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $reach}]
      set step {-1 0}
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $reach}]
      set step {1 0}
    } elseif {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $reach - $row_height}]
      set step {0 -1}
    } else {
      set y [expr {[$box yMax] + $reach}]
      set step {0 1}
    }

    # Insert the chain from the pin backwards
    set tag sram_pin_driver_$driven
    set stage 0
    set load_iterm $iterm
    $iterm disconnect
    foreach master [lreverse $chain_masters] {
      set cell [odb::dbInst_create $block $master ${tag}_$stage]
      set wire [odb::dbNet_create $block ${tag}_$stage]
      [$cell findITerm Y] connect $wire
      $load_iterm connect $wire
      set load_iterm [$cell findITerm A]
      set width [$master getWidth]
      lassign $step dx dy
      if {$dx < 0} {
        set x [expr {$x - $width}]
        place_on_free_site $cell $x $y
      } elseif {$dx > 0} {
        place_on_free_site $cell $x $y
        set x [expr {$x + $width}]
      } else {
        place_on_free_site $cell [expr {$x - $width / 2}] $y
        set y [expr {$y + $dy * $row_height}]
      }
      lappend chain_cells [$cell getName]
      incr stage
    }
    $load_iterm connect $net
    incr driven
  }
}
set_dont_touch $chain_cells
global_connect
puts "detail_place: $driven slew-limited SRAM pins get a chain of [llength $chain_masters] inverters"

# Buffer ports and repair slew, load and fanout
# Port buffers are kept as they are by later repairs, so they get the drive of the port budgets.
buffer_ports -buffer_cell $port_buffer_cell
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup on the placement
repair_timing -setup -skip_last_gasp

# Legalize and improve
detailed_placement -max_displacement $detail_max_displacement
improve_placement

# Repair the limits again on the legal placement
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# Report setup slack at ss by class of path
estimate_parasitics -placement
set report $build_dir/5_detail_place_timing.rpt
set macros [get_cells -filter "ref_name == $macro_master"]
set core_registers [all_registers -clock clk]
set ahb_registers [all_registers -clock hclk]
set classes [list \
  "SRAM read data" [list -from $macros] \
  "SRAM inputs" [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  "core registers" [list -from $core_registers -to $core_registers] \
  "AHB registers" [list -from $ahb_registers -to $ahb_registers] \
  "AHB to core crossing" [list -from [get_clocks hclk] -to [get_clocks clk]] \
  "core to AHB crossing" [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "west stream" [list -through [get_ports west_*]] \
  "east stream" [list -through [get_ports east_*]] \
  "AHB ports" [list -through [get_ports {hresetn hsel hready hwrite haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*}]] \
  "reset and test ports" [list -through [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]]]
report_worst_slack -max -digits 3
report_worst_slack -max -digits 3 > $report
dict for {class options} $classes {
  puts "detail_place: worst paths, $class"
  report_checks {*}$options -path_delay max -format summary -group_path_count 1
  set channel [open $report a]
  puts $channel "\n# $class"
  close $channel
  report_checks {*}$options -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -recovery -max_slew -max_capacitance -max_fanout -violators >> $report
puts "detail_place: paths in $report"

# Report area and the SRAM pin slews
report_design_area
set over 0
foreach pin [get_pins -of_objects $macros -filter "name =~ addr* || name =~ wmask*"] {
  set slew [get_property $pin slew_max]
  if {$slew > 0.04} {
    puts [format "detail_place: %s slew %.3f ns over 0.04" [get_full_name $pin] $slew]
    incr over
  }
}
puts "detail_place: $over slew-limited SRAM pins over 0.04 ns"

# Connect the supplies of new cells and save
global_connect
write_db $build_dir/5_detail_place.odb
write_def $build_dir/5_detail_place.def
puts "detail_place: wrote $build_dir/5_detail_place.odb and .def"
