# Scan flop replacement

proc scan_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  set key [string toupper $name]
  if {[info exists ::env($key)]} {
    return $::env($key)
  }
  return $default
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_cell_prefix [scan_setting scan_cell_prefix sky130_fd_sc_hd__]
set scan_enable_port [scan_setting scan_enable_port scan_en]
set scan_replace_report [scan_setting scan_replace_report ""]
puts "scan_replace: design [$scan_block getName], cell library $scan_cell_prefix"

# Index scan masters by base name
set scan_masters [dict create]
foreach lib [$scan_db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    if {[regexp "^${scan_cell_prefix}(.+)_(\[0-9\]+)\$" $name -> base drive]} {
      dict set scan_masters $base $drive $master
    }
  }
}

# Collect flops from the timer and by name
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set flops [sta::sta_to_db_inst $cell] 1
}
foreach inst [$scan_block getInsts] {
  if {[regexp "^${scan_cell_prefix}s?e?df" [[$inst getMaster] getName]]} {
    dict set flops $inst 1
  }
}

# Choose each flop's twin
set scan_plan {}
set scan_failed {}
set already_scan 0
foreach inst [dict keys $flops] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr already_scan
    lappend scan_plan [list $inst $master]
    continue
  }
  if {![regexp "^${scan_cell_prefix}(.+)_(\[0-9\]+)\$" $master_name -> base drive]} {
    lappend scan_failed "$name ($master_name is no cell of $scan_cell_prefix)"
    continue
  }
  set twin_base s$base
  if {![dict exists $scan_masters $twin_base]} {
    lappend scan_failed "$name ($master_name has no scan twin)"
    continue
  }
  set drives [dict get $scan_masters $twin_base]
  if {[dict exists $drives $drive]} {
    set twin [dict get $drives $drive]
  } else {
    # Nearest drive strength, the stronger one on a tie
    set best ""
    foreach candidate [lsort -integer -decreasing [dict keys $drives]] {
      set distance [expr {abs($candidate - $drive)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set twin [dict get $drives $best]
    puts "scan_replace: $master_name has no twin of the same drive, using [$twin getName]"
  }
  lappend scan_plan [list $inst $twin]
}

# Stop before any change if a flop has no twin
if {[llength $scan_failed] > 0} {
  foreach line $scan_failed {
    puts "scan_replace: cannot swap $line"
  }
  error "scan_replace: [llength $scan_failed] flops cannot be swapped"
}
puts "scan_replace: [llength $scan_plan] flops found, $already_scan already scan flops"

# Stop here when only the plan is wanted
if {[scan_setting scan_plan_only 0]} {
  return
}

# Find the scan enable net
set enable_bterm [$scan_block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  error "scan_replace: no port $scan_enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $enable_bterm connect $enable_net
}

# Swap each flop for a new instance of its twin
set swap_counts [dict create]
set swap_done 0
set new_net_index 0
foreach entry $scan_plan {
  lassign $entry inst twin
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]

  if {$old_master ne [$twin getName]} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    if {$module ne "NULL" && $module ne [$scan_block getTopModule]} {
      set inst [odb::dbInst_create $scan_block $twin $name 0 $module]
    } else {
      set inst [odb::dbInst_create $scan_block $twin $name]
    }
    if {$inst eq "NULL"} {
      error "scan_replace: could not create $name as [$twin getName]"
    }
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_replace: [$twin getName] has no pin $pin for $name"
      }
      $iterm connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {$status ne "NONE"} {
      $inst setPlacementStatus $status
    }
    if {$dont_touch} {
      $inst setDoNotTouch 1
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict incr swap_counts "$old_master -> [$twin getName]"
    incr swap_done
    if {$swap_done % 2000 == 0} {
      puts "scan_replace: $swap_done of [llength $scan_plan] swapped"
    }
  }

  # Tie scan enable now, and hold the scan data on Q until stitching
  set enable_iterm [$inst findITerm SCE]
  if {[$enable_iterm getNet] eq "NULL"} {
    $enable_iterm connect $enable_net
  }
  set data_iterm [$inst findITerm SCD]
  if {[$data_iterm getNet] eq "NULL"} {
    set q_iterm [$inst findITerm Q]
    set q_net [$q_iterm getNet]
    if {$q_net eq "NULL"} {
      while {[$scan_block findNet "scan_q_$new_net_index"] ne "NULL"} {
        incr new_net_index
      }
      set q_net [odb::dbNet_create $scan_block "scan_q_$new_net_index"]
      $q_iterm connect $q_net
    }
    $data_iterm connect $q_net
  }
}

# Report swaps by master
set total 0
set lines {}
foreach key [lsort [dict keys $swap_counts]] {
  set count [dict get $swap_counts $key]
  lappend lines [format "%-62s %6d" $key $count]
  incr total $count
}
lappend lines [format "%-62s %6d" "swapped" $total]
lappend lines [format "%-62s %6d" "already scan" $already_scan]
foreach line $lines {
  puts "scan_replace: $line"
}
if {$scan_replace_report ne ""} {
  set handle [open $scan_replace_report w]
  puts $handle "Scan replacement of [$scan_block getName]"
  puts $handle ""
  puts $handle [join $lines "\n"]
  close $handle
  puts "scan_replace: report written to $scan_replace_report"
}

# Check that no flop is left
set left {}
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
    lappend left [get_full_name $cell]
  }
}
if {[llength $left] > 0} {
  error "scan_replace: [llength $left] flops left unswapped, such as [lindex $left 0]"
}
puts "scan_replace: done"
