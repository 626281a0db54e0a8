# Loksa-BF-100 clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]

# Read the placement at both corners
# The SRAM has only its typical view, which serves both corners under the SDC's doubled derate.
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $build_dir/5_detail_place.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_placement_padding -masters $tie_cell -left $tie_cell_padding -right $tie_cell_padding
puts "cts: read $build_dir/5_detail_place.odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock pins off the core clock
# The tree builder would put them on a macro tree of their own, balanced loosely against the
# registers. They are hung on the tree again below, about a level above their capture registers.
set macro_clock_pins {}
foreach inst [macro_insts] {
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build one tree per clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaf net that clocks each capture register
# Capture registers are reached from the read data pins through at most a few repeaters.
proc capture_registers {inst pattern} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $inst} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict set found [$cell getName] $clock_pin
        } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  dict values $found
}

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the net one level up the tree, never the clock port's own
# A clock gate is passed over for its ungated input, since the macros run on the free clock and a
# gate is too weak to drive their long wires.
proc clock_input {cell} {
  if {[string match *sdlclkp* [[$cell getMaster] getName]]} {
    return [[$cell findITerm CLK] getNet]
  }
  return [[$cell findITerm A] getNet]
}

proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set upper [clock_input [$driver getInst]]
  set driver [driver_of $upper]
  if {$driver eq "NULL"} {
    return NULL
  }
  if {[string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
    set upper [clock_input [$driver getInst]]
    if {[driver_of $upper] eq "NULL"} {
      return NULL
    }
  }
  return $upper
}

# Read the early and late rising arrival at a clock pin
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no rising arrival of clk at [get_full_name $pin]"
}

# Measure the lead of a macro's clocks over their capture registers
# The late arrival of each macro clock is held against the early arrival of each capture register
# of its port at each corner, and the smallest lead is returned.
proc macro_clock_lead {inst} {
  set name [$inst getName]
  set lead inf
  foreach port {0 1} {
    set registers [lmap clock_pin [capture_registers $inst dout$port*] { get_pins [[$clock_pin getInst] getName]/CLK }]
    foreach corner {ss ff} {
      set macro_clock [lindex [rise_arrival [get_pins $name/clk$port] $corner] 1]
      foreach pin $registers {
        set lead [expr {min($lead, [lindex [rise_arrival $pin $corner] 0] - $macro_clock)}]
      }
    }
  }
  return $lead
}

# Choose the tree net for the clocks of each macro
# The macro's clocks are fed from the net above the leaf buffers of its port 1 capture registers,
# so they arrive about a leaf stage earlier than those registers and the half-cycle read keeps its
# margin. The clock port's own net is never taken, because a long wire there would slow the whole
# tree.
set macro_nets [dict create]
foreach inst [macro_insts] {
  set counts [dict create]
  foreach clock_pin [capture_registers $inst dout1*] {
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
      set net [clock_input [$driver getInst]]
    } elseif {[parent_net $net] ne "NULL"} {
      set net [parent_net $net]
    }
    dict incr counts [$net getName]
  }
  set target ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set target $name
      set most $count
    }
  }
  if {$target eq ""} {
    error "no capture register found for [$inst getName]"
  }
  dict set macro_nets [$inst getName] [$block findNet $target]
}

# Drive the clock pins of each macro through a tap of its own
# A small tap on the tree net feeds one strong buffer for each pin beside it, so the net carries
# one small input per macro. The clock pins sit on the far side of the macro from the tree, and
# a long wire on a tree net would slow it and every leaf below it, so a pin that lies far from
# its buffer gets a second one beside it.
proc place_beside_driver {cells net} {
  lassign [[[driver_of $net] getInst] getLocation] x y
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

proc new_clock_cell {master name input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  return $cell
}

set macro_clock_taps [dict create]
set macro_clock_cells [dict create]
set index 0
foreach inst [macro_insts] {
  set name [$inst getName]
  set tree_net [dict get $macro_nets $name]
  set tap [new_clock_cell $macro_clock_tap macro_clock_tap_$index $tree_net]
  set cells [list $tap]
  foreach entry $macro_clock_pins {
    lassign $entry iterm
    if {[$iterm getInst] ne $inst} continue
    set buffer [new_clock_cell $macro_clock_buffer macro_clock_${index}_[[$iterm getMTerm] getName] [[$tap findITerm X] getNet]]
    lappend cells $buffer
    place_beside_driver $cells $tree_net
    set net [[$buffer findITerm X] getNet]

    lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
    set pin_x [expr {($px0 + $px1) / 2}]
    set pin_y [expr {($py0 + $py1) / 2}]
    lassign [$buffer getLocation] bx by
    if {abs($bx - $pin_x) + abs($by - $pin_y) > $macro_clock_reach * $dbu} {
      set repeater [new_clock_cell $macro_clock_buffer [$buffer getName]_pin $net]
      $repeater setLocation $pin_x $pin_y
      $repeater setPlacementStatus PLACED
      set net [[$repeater findITerm X] getNet]
    }
    $iterm connect $net
  }
  dict set macro_clock_taps $name $tap
  dict set macro_clock_cells $name $cells
  incr index
}
detailed_placement -max_displacement $detail_max_displacement
global_connect

# Move the tap of a macro up the tree while its lead is short
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach inst [macro_insts] {
    set name [$inst getName]
    set lead [macro_clock_lead $inst]
    set input [[dict get $macro_clock_taps $name] findITerm A]
    set net [$input getNet]
    puts [format "cts: %s clocks from %s, lead %.3f ns" $name [$net getName] $lead]
    if {$lead >= $macro_clock_lead} continue
    set upper [parent_net $net]
    if {$upper eq "NULL"} continue
    $input disconnect
    $input connect $upper
    place_beside_driver [dict get $macro_clock_cells $name] $upper
    incr moved
  }
  if {$moved == 0} break
  detailed_placement -max_displacement $detail_max_displacement
}

# Take the port budgets from the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold at both corners
# Scan enable and test mode are held by case analysis in both modes, which hides their slew from
# the repair, so the case is lifted for the limits and set again by the constraints.
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
# Bound the fanout too, so that no leaf of the scan enable tree takes more flops than the check allows.
set_max_fanout $scan_enable_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Bound the path into the east port register with a margin in hand
# The rev B rounding and saturation will be added to it, so the tighter bound holds during repair.
set east_port_pins [get_pins -of_objects [get_cells $east_port_registers] -filter "name == D"]
set_max_delay [expr {[get_property [get_clocks clk] period] - $east_port_repair_margin}] -to $east_port_pins
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
unset_path_exceptions -setup -to $east_port_pins
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# Report insertion delay and skew per clock
set report $build_dir/6_cts_clocks.rpt
file delete $report
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3 >> $report
  report_clock_skew -scenes $corner -digits 3 >> $report
}

# Check each macro clock against its capture registers
# The late arrival of each macro clock is held against the early arrival of the capture registers
# of its port, corner by corner, for the coefficient or corner-turn reads and the register reads.
set late_macros 0
set channel [open $report a]
foreach inst [macro_insts] {
  set name [$inst getName]
  foreach port {0 1} {
    set registers [lmap clock_pin [capture_registers $inst dout$port*] { get_pins [[$clock_pin getInst] getName]/CLK }]
    if {[llength $registers] == 0} {
      error "no port $port capture register found for $name"
    }
    foreach corner {ss ff} {
      set macro_clock [lindex [rise_arrival [get_pins $name/clk$port] $corner] 1]
      set earliest inf
      foreach pin $registers {
        set earliest [expr {min($earliest, [lindex [rise_arrival $pin $corner] 0])}]
      }
      set line [format "%-48s %s clk%d %.3f ns, %d capture registers from %.3f ns, lead %.3f ns" \
        $name $corner $port $macro_clock [llength $registers] $earliest [expr {$earliest - $macro_clock}]]
      puts "cts: $line"
      puts $channel $line
      if {$macro_clock > $earliest} {
        incr late_macros
      }
    }
  }
}
close $channel
stage_result cts macro_clocks [expr {$late_macros == 0}] \
  "$late_macros late macro clocks over [llength [macro_insts]] macros, both ports and two corners"

# Report the scan enable tree
set scan_enable_buffers 0
set nets [list [$block findNet $scan_enable_port]]
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$cell getMaster] isCoreAutoPlaceable]} continue
      if {[regexp {sky130_fd_sc_hd__(buf|inv|clkbuf)_} [[$cell getMaster] getName]]} {
        incr scan_enable_buffers
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal]} {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set nets $next
}
stage_result cts scan_enable [expr {$scan_enable_buffers > 0 && $widest <= $scan_enable_fanout}] \
  "$scan_enable_buffers buffers under $scan_enable_port, widest net $widest loads, at most $scan_enable_fanout"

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
    puts [format "cts: %s %s worst slack %.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_cts_limits.rpt
report_design_area

# Check and save
check_unconstrained cts
check_macros cts
check_supplies cts
set_placement_padding -masters $tie_cell -left 0 -right 0
check_legal cts
puts "cts: run time [expr {[clock seconds] - $start}] s"
finish_stage cts
write_db $build_dir/6_cts.odb
puts "cts: wrote $build_dir/6_cts.odb"
