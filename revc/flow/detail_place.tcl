# Loksa-BF rev C detailed placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the global placement
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/4_3_scan_stitch.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
puts "detail_place: read $build_dir/4_3_scan_stitch.odb"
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
# Taps are the only cells that are legal yet; the drivers of the slew-limited pins are put on free
# sites by hand so that legalization, which weighs wire length, cannot pull them away.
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

proc gap_between {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

# Put a cell on the free site closest to a target box
# The distance is the gap between the cell and the box, as the floorplan check measures it.
proc place_near {inst target} {
  global rows taken row_height dbu
  lassign $target tx0 ty0 tx1 ty1
  set width [[$inst getMaster] getWidth]
  set window [expr {round(40 * $dbu)}]
  set row_low [expr {int(floor(double($ty0) / $row_height)) - 6}]
  set row_high [expr {int(ceil(double($ty1) / $row_height)) + 6}]
  set best {}
  for {set index $row_low} {$index <= $row_high} {incr index} {
    set y [expr {$index * $row_height}]
    if {![dict exists $rows $y]} continue
    set dy [expr {max(0, max($ty0 - ($y + $row_height), $y - $ty1))}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set used {}
    if {[dict exists $taken $y]} {
      foreach interval [dict get $taken $y] {
        if {[lindex $interval 1] > $tx0 - $window - $width && [lindex $interval 0] < $tx1 + $window + $width} {
          lappend used $interval
        }
      }
    }
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1 site orient
      set first [expr {max($x0, $x0 + int(ceil(double($tx0 - $window - $width - $x0) / $site)) * $site)}]
      set last [expr {min($x1 - $width, $tx1 + $window)}]
      for {set x $first} {$x <= $last} {incr x $site} {
        set free 1
        foreach interval $used {
          if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set gap [gap_between $x $y [expr {$x + $width}] [expr {$y + $row_height}] $tx0 $ty0 $tx1 $ty1]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $x $y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [$inst getName]"
  }
  lassign $best gap x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  expr {double($gap) / $dbu}
}

# Collect the slew-limited SRAM pins with their drivers
set limited_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set limited 0
    foreach pattern $slew_limited_pins {
      if {[string match $pattern $name]} { set limited 1 }
    }
    if {!$limited || [$iterm getNet] eq "NULL"} continue
    lappend limited_pins $iterm
  }
}

# Put the tie cells of tied pins beside them
# Tied pins never switch, so a tie cell beside each pin replaces an inverter chain.
set tie_worst 0.0
set tied 0
foreach iterm $limited_pins {
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isOutputSignal]} continue
    set driver [$load getInst]
    if {![string match *conb* [[$driver getMaster] getName]]} continue
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      error "tie cell [$driver getName] drives more than [$iterm getInst]/[[$iterm getMTerm] getName]"
    }
    set tie_worst [expr {max($tie_worst, [place_near $driver [box_list [$iterm getBBox]]])}]
    incr tied
  }
}
puts [format "detail_place: %d tie cells put beside their pins, worst gap %.2f um" $tied $tie_worst]

# Drive each switching pin from a chain of inverters, the last beside the pin
# The SRAM measures slew from 10 to 90 %, the kit's cells from 20 to 80 %, so 0.04 ns at the pin is
# 0.03 ns at a driver. At ss only a clkinv_16 next to the pin, fed by clkinv_16 stages, gets there.
set chain_masters {}
foreach cell $pin_driver_chain {
  lappend chain_masters [[ord::get_db] findMaster $cell]
}
set chains {}
set chain_cells {}
set chain_nets {}
foreach iterm $limited_pins {
  set net [$iterm getNet]
  set source ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { set source [[$load getInst] getMaster] }
  }
  if {$source eq "" || [string match *conb* [$source getName]]} continue

  # Insert the chain from the pin backwards
  set tag sram_pin_driver_[llength $chains]
  set stage 0
  set load_iterm $iterm
  set cells {}
  $iterm disconnect
  foreach master [lreverse $chain_masters] {
    # A netlist reader refuses a wire and an instance of one name, so the nets get their own.
    set cell [odb::dbInst_create $block $master ${tag}_$stage]
    set wire [odb::dbNet_create $block ${tag}_net_$stage]
    [$cell findITerm Y] connect $wire
    $load_iterm connect $wire
    set load_iterm [$cell findITerm A]
    lappend cells $cell
    lappend chain_cells [$cell getName]
    lappend chain_nets [$wire getName]
    incr stage
  }
  $load_iterm connect $net
  lappend chains [list $iterm $cells]
}

# Place the stages of all chains, those at the pins first
# Placing a whole chain at a time lets its far stages take the sites beside the next pin.
set driver_worst 0.0
for {set stage 0} {$stage < [llength $chain_masters]} {incr stage} {
  foreach chain $chains {
    lassign $chain iterm cells
    if {$stage == 0} {
      set target [box_list [$iterm getBBox]]
    } else {
      set target [box_list [[lindex $cells [expr {$stage - 1}]] getBBox]]
    }
    set gap [place_near [lindex $cells $stage] $target]
    if {$stage == 0} {
      set driver_worst [expr {max($driver_worst, $gap)}]
    }
  }
}
set driven [llength $chains]
set_dont_touch [concat [get_cells $chain_cells] [get_nets $chain_nets]]
global_connect
puts [format "detail_place: %d slew-limited SRAM pins get a chain of %d inverters" $driven [llength $chain_masters]]
stage_result detail_place pin_drivers [expr {max($driver_worst, $tie_worst) <= $pin_driver_distance}] \
  [format "worst gap %.2f um from an inverter and %.2f um from a tie cell to its pin, limit %.1f um" \
    $driver_worst $tie_worst $pin_driver_distance]

# Buffer ports and repair slew, load and fanout
# Port buffers are kept as they are by later repairs, so they get the drive of the port budgets.
buffer_ports -buffer_cell $port_buffer_cell
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup on the placement
# The path into the east port register is repaired with a margin in hand, because the rev B
# rounding and saturation will be added to it. The tighter bound is lifted again after repair.
proc east_port_pins {} {
  get_pins -of_objects [get_cells {u_east_tx.east_tdata* u_east_tx.east_tuser* u_east_tx.east_tlast* u_east_tx.east_tvalid*}] \
    -filter "name == D"
}
set core_period [get_property [get_clocks clk] period]
set_max_delay [expr {$core_period - $east_port_repair_margin}] -to [east_port_pins]
repair_timing -setup -skip_last_gasp
unset_path_exceptions -setup -to [east_port_pins]

# Legalize and improve
# The spare cells are held during the improvement, which would otherwise pull a cluster's flop and
# tie cell towards the flop's neighbours in its scan chain, away from the cluster.
detailed_placement -max_displacement $detail_max_displacement
set spare_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${spare_prefix}*]
foreach name $spare_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
improve_placement
foreach name $spare_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "detail_place: [llength $spare_cells] spare cells held during the improvement"

# Repair the limits again on the legal placement
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement -max_displacement $detail_max_displacement

# Report setup slack at ss by class of path
estimate_parasitics -placement
set report $build_dir/5_detail_place_timing.rpt
set macros [get_cells -filter "ref_name == $macro_master"]
set core_registers [all_registers -clock clk]
set ahb_registers [all_registers -clock hclk]
proc data_pins {patterns} {
  get_pins -of_objects [get_cells $patterns] -filter "name == D"
}
set turn_banks [get_cells -filter "ref_name == $macro_master" u_turn_buffer.*]
set coef_banks [get_cells -filter "ref_name == $macro_master" lanes*]
set classes [list \
  "corner-turn capture" [list -from $turn_banks -to [data_pins u_turn_buffer.capture*]] \
  "coefficient capture" [list -from $coef_banks -to [data_pins lanes*u_coef_bank.coefficient*]] \
  "register read capture" [list -from $macros -to [data_pins u_control_regs.response_rdata*]] \
  "bank select" [list -to [data_pins u_turn_buffer.sample*]] \
  "broadcast" [list -to [data_pins lanes*u_complex_mac.input*]] \
  "phase path" [list -to [data_pins {lanes*u_phase_unit.* lanes*u_phasor_table.*}]] \
  "complex multiply" [list -to [data_pins {lanes*u_complex_mac.product* lanes*u_complex_mac.sum*}]] \
  "accumulator loop" [list -from [get_cells lanes*u_complex_mac.result*] -to [data_pins lanes*u_complex_mac.result*]] \
  "east port register" [list -to [east_port_pins]] \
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
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
set hold_path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts [format "detail_place: hold before the clock tree %.3f ns  %s -> %s" [get_property $hold_path slack] \
  [get_full_name [get_property $hold_path startpoint]] [get_full_name [get_property $hold_path endpoint]]]
set class_slack [dict create]
dict for {class options} $classes {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "detail_place: setup %-26s no path" $class]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  dict set class_slack $class $slack
  puts [format "detail_place: setup %-26s %7.3f ns  %s -> %s" $class $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set channel [open $report a]
  puts $channel "\n# $class"
  close $channel
  report_checks {*}$options -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -recovery -max_slew -max_capacitance -max_fanout -violators >> $report
puts "detail_place: paths in $report"

# Check the margin for the rev B output logic
set east_slack [expr {[dict exists $class_slack "east port register"] ? [dict get $class_slack "east port register"] : -inf}]
stage_result detail_place east_margin [expr {$east_slack >= $east_port_margin}] \
  [format "setup slack into the east port register %.3f ns, at least %.1f ns" $east_slack $east_port_margin]

# Report area and the slews at the limited SRAM pins
report_design_area
set over 0
set worst_slew 0.0
set worst_pin ""
foreach iterm $limited_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $pin_slew_limit} {
    puts [format "detail_place: %s slew %.4f ns over %.2f" [get_full_name $pin] $slew $pin_slew_limit]
    incr over
  }
}
stage_result detail_place pin_slew [expr {$over == 0}] \
  [format "%d slew-limited SRAM pins, worst slew %.4f ns at %s, %d over %.2f ns" [llength $limited_pins] $worst_slew $worst_pin $over $pin_slew_limit]

# Check and save
check_unconstrained detail_place
check_macros detail_place
check_supplies detail_place placed
check_legal detail_place
finish_stage detail_place
write_db $build_dir/5_detail_place.odb
write_def $build_dir/5_detail_place.def
write_verilog $build_dir/5_detail_place.v
puts "detail_place: wrote $build_dir/5_detail_place.odb, .def and .v"
