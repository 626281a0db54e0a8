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

set free_spares {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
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

# Locate a copied cell by the drivers of the old nets that it reads and the pins it feeds
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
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

# Anchor each copied cell at the pins that it will join
# Registers and pins that the change reconnects anchor the cells that feed them, and each cell's
# old input nets pull it towards their logic.
set anchors [dict create]
foreach entry $eco_reconnects {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch: no instance $name"
  }
  dict set anchors [lindex $reference 1] [inst_centre $inst]
}

# Map each copied cell onto the nearest free spare of its type
# Cells come in the order of the patch, outputs first, so each cell's output anchor is known
# before the cell is placed.
set used {}
set worst_distance 0
foreach entry $eco_cells {
  lassign $entry name master_name anchor_name pins
  set points {}
  foreach {pin reference} $pins {
    lassign $reference kind target
    if {$kind eq "new" && [dict exists $anchors $target]} {
      lappend points [dict get $anchors $target]
    }
    if {$kind eq "old"} {
      set centre [net_centre [patch_net $reference]]
      if {$centre ne ""} {
        lappend points $centre
      }
    }
  }
  if {[llength $points] == 0} {
    error "spare_patch: cell $name has no anchor"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set base [regsub {_[0-9]+$} $master_name ""]
  set best ""
  foreach spare $free_spares {
    if {[regsub {_[0-9]+$} [[$spare getMaster] getName] ""] ne $base} continue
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
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]

  # Take the spare off its tie net and join it to the change
  # The spare is held by dont_touch, which is lifted only while its pins move.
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

  # Anchor the cells that feed this one at the spare
  foreach {pin reference} $pins {
    lassign $reference kind target
    if {$kind eq "new" && ![dict exists $anchors $target]} {
      dict set anchors $target [inst_centre $best]
    }
  }
  set distance_um [expr {double($best_distance) / $dbu}]
  set worst_distance [expr {max($worst_distance, $distance_um)}]
  lassign [$best getLocation] spare_x spare_y
  puts [format "spare_patch: %s (%s) serves %s at (%.1f, %.1f) um, %.1f um from the logic it joins" \
    [$best getName] [[$best getMaster] getName] $name [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] $distance_um]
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
puts [format "spare_patch: %d changed nets, worst distance from a spare to its logic %.1f um" [llength $changed_nets] $worst_distance]

# Check and save
finish_stage spare_patch
write_db $build_dir/7_spare_patch.odb
write_def $build_dir/7_spare_patch.def
puts "spare_patch: wrote $build_dir/7_spare_patch.odb and .def, changed nets in $build_dir/changed_nets.txt"
