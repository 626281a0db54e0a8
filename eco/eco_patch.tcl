# Loksa-BF functional ECO, patch, placement and global route
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stage_checks.tcl]
set_thread_count $threads
set start [clock seconds]
set stage $::env(ECO_STAGE)
set prefix eco_${stage}_

# Read the routed database before the ECO at both corners
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $::env(ECO_START)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
puts "eco_patch: read $::env(ECO_START) for stage $stage"
set block [ord::get_db_block]
set db [ord::get_db]

# Report the path into the east port register before the ECO
proc east_path_report {when report} {
  global east_port_registers
  set pins [get_pins -of_objects [get_cells $east_port_registers] -filter "name == D"]
  set path [lindex [find_timing_paths -to $pins -scenes ss -path_delay max -group_path_count 1] 0]
  puts [format "eco_patch: east port path %s: slack %.3f ns at ss, %s -> %s" $when [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -to $pins -scenes ss -path_delay max -fields {slew cap fanout} -digits 3 > $report
}

proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

proc worst_slacks {when} {
  foreach corner {ss ff} {
    puts [format "eco_patch: %s %s setup %.3f ns, hold %.3f ns" $when $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
east_path_report before $build_dir/eco_east_before.rpt
worst_slacks before

# Record where every cell stands
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# Take out the fill and open the routing session
remove_fillers
global_route -start_incremental

# Read the patch
source $::env(ECO_PLAN)
puts "eco_patch: [llength $eco_registers] registers, [llength $eco_cells] cells and [llength $eco_reconnects] pins in $::env(ECO_PLAN)"
set touched_nets [dict create]
set added {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Find the clock leaf of the new registers
# The leaf must reach the clock port through buffers alone, so that it ticks in every cycle.
set clock_register [expr {[info exists ::env(ECO_CLOCK_REGISTER)] ? $::env(ECO_CLOCK_REGISTER) : {u_east_tx.east_tvalid$_DFF_PP0_}}]
set clock_inst [$block findInst $clock_register]
if {$clock_inst eq "NULL"} {
  error "eco_patch: no register $clock_register for the clock leaf"
}
set clock_leaf [[$clock_inst findITerm CLK] getNet]
set net $clock_leaf
for {set depth 0} {$depth < 40} {incr depth} {
  if {[llength [$net getBTerms]] > 0} break
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {__(clkbuf|buf|clkinv|inv)_} [[$driver getMaster] getName]]} {
    error "eco_patch: clock leaf [$clock_leaf getName] passes [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
puts "eco_patch: clock leaf [$clock_leaf getName] of $clock_register, from port [[lindex [$net getBTerms] 0] getName] through $depth buffers"

# Resolve a net of the patch
# Of the database's nets with the wanted function, the one driven nearest the anchor is taken,
# with a weak logic driver counted 100 um further away.
proc patch_net {reference anchor} {
  global block prefix clock_leaf
  lassign $reference kind name pin
  switch $kind {
    old {
      set best ""
      foreach candidate $name {
        set net [$block findNet $candidate]
        if {$net eq "NULL"} {
          error "eco_patch: no net $candidate in the database"
        }
        set score 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set score [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {_[01]$} $master] && ![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
              set score [expr {$score + 100000}]
            }
          }
        }
        if {$best eq "" || $score < $best_score} {
          set best $net
          set best_score $score
        }
      }
      return $best
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}pin_net_[$inst getId]_$pin"]
        $iterm connect $net
      }
      return [$iterm getNet]
    }
    clock {
      return $clock_leaf
    }
  }
  error "eco_patch: reference $reference is not read"
}

proc anchor_location {name} {
  global block clock_inst
  set inst [expr {$name eq "" ? $clock_inst : [$block findInst $name]}]
  if {$inst eq "NULL"} {
    error "eco_patch: no anchor $name"
  }
  return [$inst getLocation]
}

proc patch_connect {inst pin reference anchor} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch: [$inst getName] has no pin $pin"
  }
  set net [patch_net $reference $anchor]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# Swap the outputs of the tie cells that the patch flips
# The load moves to the cell's other output in metal, with no cell added.
foreach name $eco_tie_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no tie cell $name"
  }
  set high [$inst findITerm HI]
  set low [$inst findITerm LO]
  set high_net [$high getNet]
  set low_net [$low getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $high disconnect
  $low disconnect
  $high connect $low_net
  $low connect $high_net
  $inst setDoNotTouch $kept
  touch $high_net
  touch $low_net
  puts "eco_patch: tie cell $name outputs swapped"
}

# Add the new registers as scan flops
foreach entry $eco_registers {
  lassign $entry name master_name pins
  regexp {^(.*__)(.+)$} $master_name -> library base
  set master [$db findMaster "${library}s$base"]
  if {$master eq "NULL"} {
    error "eco_patch: $master_name has no scan twin ${library}s$base"
  }
  set inst [odb::dbInst_create $block $master $name]
  set anchor [anchor_location ""]
  foreach {pin reference} $pins {
    patch_connect $inst $pin $reference $anchor
  }
  lappend added $inst
  puts "eco_patch: added register $name ([$master getName])"
}

# Add the copied cells
foreach entry $eco_cells {
  lassign $entry name master_name anchor_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set anchor [anchor_location $anchor_name]
  foreach {pin reference} $pins {
    patch_connect $inst $pin $reference $anchor
  }
  lappend added $inst
}
puts "eco_patch: added [llength $eco_cells] cells"

# Move the changed pins onto their new cones
set freed {}
foreach entry $eco_reconnects {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  set old [patch_connect $inst $pin $reference [$inst getLocation]]
  if {$old ne ""} {
    lappend freed $old
  }
  puts "eco_patch: $name/$pin now on [[[$inst findITerm $pin] getNet] getName]"
}

# Find the gates that drive nothing any more
# Antenna diodes are no loads: a net that reaches only diodes and dead gates is dead. Spare cells
# drive nothing by design and are never swept.
array set dead {}
array set returned {}
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![info exists ::dead([$inst getName])] && ![info exists ::returned([$inst getName])]
        && ![string match *__diode_* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set worklist $freed
while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net]
  if {[net_is_read $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [info exists dead([$driver getName])] || [info exists returned([$driver getName])]} continue
  set master [$driver getMaster]
  if {[string match ${spare_prefix}* [$driver getName]]} {
    if {![$master isSequential] && ![string match *__conb_* [$master getName]]} {
      set returned([$driver getName]) $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend worklist [$iterm getNet]
        }
      }
    }
    continue
  }
  if {[$master isBlock] || [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} continue
  set dead([$driver getName]) $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend worklist [$iterm getNet]
    }
  }
}
puts "eco_patch: [array size dead] gates of the start drive nothing"

# Tie the inputs of taken spares that drive nothing any more back to their cluster's tie cell
# A spare that an earlier stage took and this one leaves dead is a free spare again, rather than
# a gate that switches for nothing.
foreach name [lsort [array names returned]] {
  set inst $returned($name)
  set low [$block findNet "[regsub {_[a-z0-9]+_[0-9]+$} $name ""]_low"]
  if {$low eq "NULL"} {
    error "eco_patch: no tie net for the spare $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    touch $net
    lappend freed $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    set kept [$low isDoNotTouch]
    $low setDoNotTouch 0
    $iterm connect $low
    $low setDoNotTouch $kept
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend freed [$iterm getNet]
    }
  }
  touch $low
  $inst setDoNotTouch 1
  puts "eco_patch: spare $name drives nothing now and is tied again"
}



# Read the chain list before the ECO
set chains [dict create]
set chain_clocks [dict create]
set handle [open $::env(ECO_CHAINS_IN) r]
while {[gets $handle line] >= 0} {
  if {[regexp {^# chain ([0-9]+) clock (\S+) length ([0-9]+)} $line -> chain clock length]} {
    dict set chain_clocks $chain $clock
  } elseif {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $handle

# Put each new register in the shortest chain of its clock, behind the nearest flop
# The chains of a clock then stay within one flop of each other.
set scan_enable_port $scan_enable_port
foreach inst [lrange $added 0 [expr {[llength $eco_registers] - 1}]] {
  set shortest ""
  dict for {chain clock} $chain_clocks {
    if {$clock ne "clk"} continue
    if {$shortest eq "" || [llength [dict get $chains $chain]] < [llength [dict get $chains $shortest]]} {
      set shortest $chain
    }
  }
  lassign [$clock_inst getLocation] x y
  set members [dict get $chains $shortest]
  set best -1
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    lassign [[$block findInst [lindex $members $position]] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set previous [$block findInst [lindex $members $best]]
  set next [$block findInst [lindex $members [expr {$best + 1}]]]
  set shift_net [[$next findITerm SCD] getNet]
  touch $shift_net
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $shift_net
  set q_net [[$inst findITerm Q] getNet]
  [$next findITerm SCD] connect $q_net
  # Take the scan enable of the nearest scan flop of any chain
  # The chain's neighbour can lie far off in the shortest chain, and its enable leaf would then
  # drive the new flop over that distance.
  set enable_net ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other findITerm SCE] eq "NULL" || [[$other findITerm SCE] getNet] eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$enable_net eq "" || $distance < $enable_distance} {
      set enable_net [[$other findITerm SCE] getNet]
      set enable_distance $distance
    }
  }
  [$inst findITerm SCE] connect $enable_net
  touch $enable_net
  dict set chains $shortest [linsert $members [expr {$best + 1}] [$inst getName]]
  puts "eco_patch: [$inst getName] in chain $shortest at [expr {$best + 1}], behind [$previous getName]"
}

# Write the new chain list
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# scan chains of [$block getName]: chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  puts $handle "# chain $chain clock [dict get $chain_clocks $chain] length [llength [dict get $chains $chain]]"
}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle
puts "eco_patch: chain list in $build_dir/scan_chains.txt"

# Check that no pin of a new cell is left open
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco_patch: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
global_connect
write_db $build_dir/eco_1_patch.odb
puts "eco_patch: wrote $build_dir/eco_1_patch.odb"

# Put each new cell at the middle of the placed cells that it connects to
# New cells that only meet other new cells take their places from these in a few rounds.
proc place_centre {inst placed_var} {
  upvar $placed_var placed
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![info exists placed([$neighbour getName])]} continue
      lassign $placed([$neighbour getName]) x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

array set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    set box [$inst getBBox]
    set placed([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach inst [lrange $added 0 [expr {[llength $eco_registers] - 1}]] {
  lassign [$clock_inst getLocation] x y
  set placed([$inst getName]) [list $x $y]
  $inst setLocation $x $y
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst [lrange $added [llength $eco_registers] end] {
    set centre [place_centre $inst placed]
    if {$centre ne ""} {
      set new_place($inst) $centre
    }
  }
  foreach inst [array names new_place] {
    set placed([$inst getName]) $new_place($inst)
  }
}
foreach inst [lrange $added [llength $eco_registers] end] {
  if {![info exists placed([$inst getName])]} {
    error "eco_patch: [$inst getName] meets no placed cell"
  }
  lassign $placed([$inst getName]) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# A repair can shift a cell of the start, so each is put back where it stood before it is locked.
proc legalize_unlocked {{spread 0}} {
  global block tie_cell tie_cell_padding detail_max_displacement
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)] && ![info exists ::movable($name)]
        && [lindex $::start_place($name) 1] ne [$inst getLocation]} {
      # Set the orientation first, since a new orientation shifts the location by the cell's height.
      $inst setOrient [lindex $::start_place($name) 2]
      $inst setLocation {*}[lindex $::start_place($name) 1]
      puts "eco_patch: put $name back in its place"
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::movable($name)]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {$spread} {
    global_placement -skip_nesterov_place -skip_io
  }
  set_placement_padding -masters $tie_cell -left $tie_cell_padding -right $tie_cell_padding
  detailed_placement -max_displacement $detail_max_displacement
  set_placement_padding -masters $tie_cell -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco_patch: legalized [array size ::movable] cells with [llength $held] locked"
}

array set movable {}
foreach inst $added {
  set movable([$inst getName]) 1
}
legalize_unlocked 1

# Rewire dead gates and free spare gates in place for placed copies of the same function within
# 50 um
# A reused gate keeps its name and place, so the patch adds and moves fewer cells. A spare gate is
# free while every input is on its cluster's tie cell.
proc gate_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

array set free_spares {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[[$inst getMaster] isSequential] || [string match *__conb_* [[$inst getMaster] getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        }
      }
    }
    if {$tie eq ""} {
      set free 0
    }
  }
  if {$free} {
    set free_spares([$inst getName]) $inst
  }
}
puts "eco_patch: [array size free_spares] free spare gates"

set reuse_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set reused 0
set spares_taken 0
array set rewired {}
set kept_added {}
foreach inst $added {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    lappend kept_added $inst
    continue
  }
  lassign [gate_centre $inst] x y
  set best ""
  foreach name [concat [array names dead] [array names free_spares]] {
    set candidate [expr {[info exists dead($name)] ? $dead($name) : $free_spares($name)}]
    if {[regsub {_[0-9]+$} [[$candidate getMaster] getName] ""] ne [regsub {_[0-9]+$} [$master getName] ""]} continue
    lassign [gate_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reuse_reach} {
    lappend kept_added $inst
    continue
  }
  # A spare and its tie net are held by dont_touch, which is lifted only while its pins move
  set spare [info exists free_spares([$best getName])]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
      touch $net
      lappend freed $net
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$best findITerm $pin] connect $net
  }
  if {$spare} {
    unset free_spares([$best getName])
    incr spares_taken
  } else {
    unset dead([$best getName])
  }
  unset movable([$inst getName])
  set rewired([$best getName]) 1
  odb::dbInst_destroy $inst
  incr reused
}
set added $kept_added
puts "eco_patch: $reused copied cells take dead gates or spare gates in place, $spares_taken of them spares"

# Sweep the dead gates that are left, with their diodes and nets
set removed {}
foreach name [array names dead] {
  set inst $dead($name)
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend freed [$iterm getNet]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $freed] {
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set live 0
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      set live 1
    }
  }
  if {$live} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
foreach item $removed {
  puts "eco_patch: removed [lindex $item 1] [lindex $item 0]"
}
puts "eco_patch: [llength $removed] dead cells removed"
write_db $build_dir/eco_2_place.odb
puts "eco_patch: wrote $build_dir/eco_2_place.odb"

# Repair the new logic alone
# Every cell and net of the start but those that meet a new or rewired cell is held by
# dont_touch, and the clock leaf too, so that the repairs size and buffer only the ECO's logic.
estimate_parasitics -placement
east_path_report placed $build_dir/eco_east_placed.rpt
worst_slacks placed
proc hold_start {} {
  global block clock_leaf
  set held {}
  foreach inst [$block getInsts] {
    if {![info exists ::movable([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set free 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[info exists ::movable($name)] || [info exists ::rewired($name)]} {
        set free 1
        break
      }
    }
    if {!$free || $net eq $clock_leaf} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_start {held} {
  global block
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::start_place($name)]} {
      set ::movable($name) 1
    }
  }
}

set held [hold_start]
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set eco_cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0}]

# Give a weak driver of the new logic a larger drive of the same cell where its output
# slew nears the limit, before any buffer: a buffer is a cell added to the frozen database, while
# a new size of a free cell is not, and it is mostly the faster cure on these short nets.
proc upsize_weak_drivers {limit} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || ![info exists ::movable($name)]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> base size]} continue
    if {[regexp {__(dlygate|clkbuf|clkinv|conb|diode|fill|tap|decap)} $master]} continue
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $limit} continue
    foreach larger {2 4 8} {
      if {$larger <= $size} continue
      if {[[ord::get_db] findMaster "$base$larger"] ne "NULL"} {
        replace_cell [get_cells $name] "$base$larger"
        incr count
        break
      }
    }
  }
  return $count
}
set slew_limit [expr {0.75 * (1.0 - $eco_slew_margin / 100.0) * 0.9}]
for {set round 0} {$round < 3} {incr round} {
  set upsized [upsize_weak_drivers $slew_limit]
  puts "eco_patch: round $round: $upsized weak drivers of the new logic given a larger drive"
  if {$upsized == 0} break
  estimate_parasitics -placement
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Size the new cells here, and buffer only on the global routes
# Placement wires read slower than sign-off's extraction on this block (by about 1 ns on the path
# into the east port register), and each buffer is a cell added to the frozen database, so the
# buffers wait for the closer figures of the global routes. Cell moves are left out, because they
# also shift cells of the start.
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_cell_moves -sequence size,swap
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_start $held
legalize_unlocked
worst_slacks repaired
write_db $build_dir/eco_3_repair.odb
puts "eco_patch: wrote $build_dir/eco_3_repair.odb"

# Mark every net whose pins changed or moved, and clear its wires
proc clear_touched_wires {} {
  global block
  set moved {}
  foreach name [array names ::movable] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)] && [lindex $::start_place($name) 1] ne [$inst getLocation]} {
      lappend moved $name
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set cleared 0
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_patch: [dict size $::touched_nets] nets touched, $cleared of them had wires"
  return $moved
}
set moved [clear_touched_wires]

# Route the touched nets
global_route -end_incremental -congestion_report_file $build_dir/eco_3_congestion.rpt
estimate_parasitics -global_routing
east_path_report routed $build_dir/eco_east_routed.rpt
worst_slacks "global route"
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build_dir/eco_worst_routed.rpt

# Repair again on the global routes, and route the changed nets again
# Slews are repaired here with a margin, because sign-off's extraction read up to 0.88 ns on nets
# that the placement's estimate kept under the limit of 0.75 ns (run record 2026-12-24 ECO 1,
# rounding): first by larger drives of new cells, which add no cell, at 40% below the limit, then
# by buffers at 20% below it.
set route_size_margin [expr {[info exists ::env(ECO_ROUTE_SIZE_MARGIN)] ? $::env(ECO_ROUTE_SIZE_MARGIN) : 40}]
set route_slew_margin [expr {[info exists ::env(ECO_ROUTE_SLEW_MARGIN)] ? $::env(ECO_ROUTE_SLEW_MARGIN) : 20}]
global_route -start_incremental
set held [hold_start]
for {set round 0} {$round < 3} {incr round} {
  set upsized [upsize_weak_drivers [expr {0.75 * (1.0 - $route_size_margin / 100.0)}]]
  puts "eco_patch: global route round $round: $upsized weak drivers of the new logic given a larger drive"
  if {$upsized == 0} break
  estimate_parasitics -global_routing
}
repair_design -slew_margin $route_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_cell_moves -sequence size,swap
worst_slacks "global route sizing"
if {[worst_slack ss max] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_cell_moves -repair_tns 0
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_start $held
legalize_unlocked
set moved [clear_touched_wires]
global_route -end_incremental -congestion_report_file $build_dir/eco_3_congestion.rpt
estimate_parasitics -global_routing
east_path_report "repaired on global routes" $build_dir/eco_east_routed.rpt
worst_slacks "global route repair"

# Count the changes
set cells_added 0
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    incr cells_added
  } elseif {[lindex $start_place($name) 0] ne [$inst getMaster]} {
    incr cells_resized
  }
}
puts "eco_patch: $cells_added cells added, $cells_resized resized, [llength $removed] removed"

stage_result eco_patch moved [expr {[llength $moved] == 0}] "[llength $moved] cells of the start moved[expr {[llength $moved] ? ": [lrange $moved 0 4]" : ""}]"
check_legal eco_patch
check_unconstrained eco_patch
check_macros eco_patch
puts "eco_patch: run time [expr {[clock seconds] - $start}] s"
finish_stage eco_patch
write_db $build_dir/7_global_route.odb
puts "eco_patch: wrote $build_dir/7_global_route.odb"
