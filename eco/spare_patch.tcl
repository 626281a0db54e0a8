# Loksa-BF metal-only change, spare cells
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow stage_checks.tcl]
set_thread_count $threads
set stage $::env(ECO_STAGE)

# Read the routed database before the change
read_liberty $slow_lib
read_liberty $macro_lib
read_db $::env(ECO_START)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "spare_patch: read $::env(ECO_START) for stage $stage"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch
source $::env(ECO_PLAN)
puts "spare_patch: [llength $eco_registers] registers, [llength $eco_cells] cells, [llength $eco_tie_swaps] tie cells and [llength $eco_reconnects] pins in $::env(ECO_PLAN)"
if {[llength $eco_registers] > 0} {
  error "spare_patch: the change adds registers, which a metal-only change cannot take from this plan"
}

# Record every cell and net of the start
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set changed [dict create]
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

# Find the free spare gates and their tie nets
# A spare gate is free while every input is on its cluster's tie net.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the spares that an earlier routing attempt could not reach
set avoided {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set handle [open $::env(ECO_AVOID) r]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend avoided [string trim $line]
    }
  }
  close $handle
  puts "spare_patch: [llength $avoided] spares left out after an earlier routing attempt"
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[$inst getName] in $avoided} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [string match *__conb_* [$master getName]]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set tied 0
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *__conb_* [[$driver getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free_spares $inst
  }
}
puts "spare_patch: [llength $free_spares] free spare gates"

# Resolve a net of the patch
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    old {
      set net [$block findNet [lindex $name 0]]
      if {$net eq "NULL"} {
        error "spare_patch: no net [lindex $name 0] in the database"
      }
      return $net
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
        error "spare_patch: $name/$pin is on no net"
      }
      return [$iterm getNet]
    }
  }
  error "spare_patch: reference $reference cannot be served in metal"
}

proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch $old
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

# Swap the outputs of the tie cells that the change flips
foreach name $eco_tie_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch: no tie cell $name"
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
  puts "spare_patch: tie cell $name outputs swapped"
}

# Collect the fixed points of every net that the change joins
# An old net grows from its nearest pin. A new net reaches the pins that the change moves onto it,
# and the other spares on it.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_centre [$iterm getInst]]
  }
  return $points
}

set fixed [dict create]
foreach entry $eco_reconnects {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch: no instance $name"
  }
  dict lappend fixed $reference [inst_centre $inst]
}
set cells {}
foreach entry $eco_cells {
  lassign $entry name master_name anchor_name pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "old" && ![dict exists $fixed $reference]} {
      dict set fixed $reference [net_points [patch_net $reference]]
    }
  }
  lappend cells [list $name [regsub {_[0-9]+$} $master_name ""] $pins]
}

# Cost of a cell on a spare: the wire that each of its nets needs to reach the spare
proc cell_cost {cell spare_x spare_y} {
  global fixed placed
  lassign $cell name base pins
  set cost 0
  set longest 0
  foreach {pin reference} $pins {
    set points [expr {[dict exists $fixed $reference] ? [dict get $fixed $reference] : {}}]
    dict for {other position} $placed {
      if {$other eq $name} continue
      foreach {other_pin other_reference} [lindex [dict get $::cell_index $other] 2] {
        if {$other_reference eq $reference} {
          lappend points $position
        }
      }
    }
    set nearest ""
    foreach point $points {
      set distance [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      set cost [expr {$cost + $nearest + $::overreach_weight * max(0, $nearest - $::spare_reach_dbu)}]
      set longest [expr {max($longest, $nearest)}]
    }
  }
  list $cost $longest
}

# Each cell already taken in a cluster counts as 40 um more wire, because the nets of a crowded
# cluster must all be routed through the gaps between held wires around it. A connection longer
# than the specification's reach counts ten times over, because a size-1 gate of the start or a
# spare cannot drive it within the slew limit.
set crowd_penalty [expr {40 * $dbu}]
set spare_reach_dbu [expr {$spare_reach * $dbu}]
set overreach_weight 10
proc cluster_of {spare} {
  regsub {_[a-z0-9]+_[0-9]+$} [$spare getName] ""
}

set cell_index [dict create]
foreach cell $cells {
  dict set cell_index [lindex $cell 0] $cell
}
# Find where each cell would sit with its nets pulled tight
# Each cell starts at the mean of the fixed points of its nets and then moves, 50 times over, to the
# mean of every point on its nets, the other cells' places included.
set ideal [dict create]
set all_fixed {}
dict for {reference points} $fixed {
  lappend all_fixed {*}$points
}
foreach cell $cells {
  lassign $cell name base pins
  set points {}
  foreach {pin reference} $pins {
    if {[dict exists $fixed $reference]} {
      lappend points {*}[dict get $fixed $reference]
    }
  }
  if {[llength $points] == 0} {
    set points $all_fixed
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set ideal $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach cell $cells {
    lassign $cell name base pins
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {pin reference} $pins {
      set points [expr {[dict exists $fixed $reference] ? [dict get $fixed $reference] : {}}]
      foreach other $cells {
        lassign $other other_name other_base other_pins
        if {$other_name eq $name} continue
        foreach {other_pin other_reference} $other_pins {
          if {$other_reference eq $reference} {
            lappend points [dict get $ideal $other_name]
          }
        }
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set ideal $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Give each cell the nearest free spare of its type to its ideal place
set placed [dict create]
set mapping [dict create]
foreach cell $cells {
  lassign $cell name base pins
  lassign [dict get $ideal $name] x y
  set taken [dict values $mapping]
  set best ""
  foreach spare $free_spares {
    if {[regsub {_[0-9]+$} [[$spare getMaster] getName] ""] ne $base || $spare in $taken} continue
    lassign [inst_centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_patch: no free spare of type $base for $name"
  }
  dict set mapping $name $best
  dict set placed $name [inst_centre $best]
}

# Move each cell to the spare of least cost given the others, until no cell moves
for {set pass 0} {$pass < 8} {incr pass} {
  set moves 0
  foreach cell $cells {
    lassign $cell name base pins
    set taken [dict values $mapping]
    set current [expr {[dict exists $mapping $name] ? [dict get $mapping $name] : ""}]
    set crowd [dict create]
    dict for {other spare} $mapping {
      if {$other ne $name} {
        dict incr crowd [cluster_of $spare]
      }
    }
    set best ""
    foreach spare $free_spares {
      if {[regsub {_[0-9]+$} [[$spare getMaster] getName] ""] ne $base} continue
      if {$spare ne $current && $spare in $taken} continue
      lassign [inst_centre $spare] spare_x spare_y
      lassign [cell_cost $cell $spare_x $spare_y] cost longest
      set cluster [cluster_of $spare]
      if {[dict exists $crowd $cluster]} {
        set cost [expr {$cost + $crowd_penalty * [dict get $crowd $cluster]}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "spare_patch: no free spare of type $base for $name"
    }
    if {$best ne $current} {
      incr moves
    }
    dict set mapping $name $best
    dict set placed $name [inst_centre $best]
  }

  # Swap two cells of one type where that shortens their wires together
  foreach cell $cells {
    foreach other $cells {
      lassign $cell name base
      lassign $other other_name other_base
      if {$base ne $other_base || [string compare $name $other_name] >= 0} continue
      set spare [dict get $mapping $name]
      set other_spare [dict get $mapping $other_name]
      lassign [inst_centre $spare] x y
      lassign [inst_centre $other_spare] other_x other_y
      set before [expr {[lindex [cell_cost $cell $x $y] 0] + [lindex [cell_cost $other $other_x $other_y] 0]}]
      dict set placed $name [list $other_x $other_y]
      dict set placed $other_name [list $x $y]
      set after [expr {[lindex [cell_cost $cell $other_x $other_y] 0] + [lindex [cell_cost $other $x $y] 0]}]
      if {$after < $before} {
        dict set mapping $name $other_spare
        dict set mapping $other_name $spare
        incr moves
      } else {
        dict set placed $name [list $x $y]
        dict set placed $other_name [list $other_x $other_y]
      }
    }
  }
  puts "spare_patch: mapping pass $pass moved $moves cells"
  if {$moves == 0} break
}

# Take each spare off its tie net and join it to the change
# The spare is held by dont_touch, which is lifted only while its pins move.
set used {}
set worst_distance 0
foreach cell $cells {
  lassign $cell name base pins
  set best [dict get $mapping $name]
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]
  $best setDoNotTouch 0
  foreach {pin reference} $pins {
    patch_connect $best $pin [patch_net $reference]
  }
  $best setDoNotTouch 1
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "" && [string match *__conb_* [[$driver getMaster] getName]]} {
        error "spare_patch: [$best getName]/[[$iterm getMTerm] getName] is still tied"
      }
    }
  }
  lassign [inst_centre $best] spare_x spare_y
  lassign [cell_cost $cell $spare_x $spare_y] cost longest
  set distance_um [expr {double($longest) / $dbu}]
  set worst_distance [expr {max($worst_distance, $distance_um)}]
  lassign [$best getLocation] x y
  puts [format "spare_patch: %s (%s) serves %s at (%.1f, %.1f) um, at most %.1f um from a net it joins" \
    [$best getName] [[$best getMaster] getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance_um]
  lappend used [list $name [$best getName]]
}

# Move the changed pins onto their new cones
foreach entry $eco_reconnects {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  patch_connect $inst $pin [patch_net $reference]
  puts "spare_patch: $name/$pin now on [[[$inst findITerm $pin] getNet] getName]"
}

# Check that no cell was added, moved, resized or removed
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]
      || $start_place($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr cells_changed
  }
}
if {[llength [$block getInsts]] != [array size start_place]} {
  incr cells_changed
}
stage_result spare_patch cells [expr {$cells_changed == 0}] \
  "[llength $used] spares used, $cells_changed cells added, moved, resized or removed"

# Take the old wiring off every changed net
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "spare_patch: changed net $name is no plain signal net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $build_dir/changed_nets.txt w]
puts $handle "# Nets of stage $stage whose pins the change moved, written by eco/spare_patch.tcl"
foreach name $changed_nets {
  puts $handle $name
}
close $handle
puts [format "spare_patch: %d changed nets, a spare at most %.1f um from a net it joins" [llength $changed_nets] $worst_distance]

# Check and save
finish_stage spare_patch
write_db $build_dir/7_spare_patch.odb
write_def $build_dir/7_spare_patch.def
puts "spare_patch: wrote $build_dir/7_spare_patch.odb and .def, changed nets in $build_dir/changed_nets.txt"
