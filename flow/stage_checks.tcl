# Stage checks

set stage_failures {}

proc stage_result {stage name passed figure} {
  puts [format "%s: check %-14s %s  %s" $stage $name [expr {$passed ? "PASS" : "FAIL"}] $figure]
  if {!$passed} {
    lappend ::stage_failures $name
  }
}

proc box_inside {inner outer {slack 0}} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack}
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Check that every endpoint has a timing check
proc check_unconstrained {stage} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  set figure "$count unconstrained endpoints in mode $::SIGNOFF_MODE"
  if {$count > 0} {
    append figure ": [join [lrange $names 0 4] {, }]"
  }
  stage_result $stage unconstrained [expr {$count == 0}] $figure
}

# Check that the macros are fixed inside the core, on the grid, apart and clear of the rows
proc check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [box_list [$block getCoreArea]]
  set macros [macro_insts]
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {![box_inside $box $core]} {
      lappend problems "$name leaves the core"
    }
    if {[lindex $box 0] % $grid != 0 || [lindex $box 1] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set a 0} {$a < [llength $macros]} {incr a} {
    lassign [box_list [[lindex $macros $a] getBBox]] ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < [llength $macros]} {incr b} {
      lassign [box_list [[lindex $macros $b] getBBox]] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend problems "[[lindex $macros $a] getName] overlaps [[lindex $macros $b] getName]"
      }
    }
  }
  set row_hits 0
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] rx0 ry0 rx1 ry1
    foreach inst $macros {
      lassign [box_list [$inst getBBox]] mx0 my0 mx1 my1
      if {$rx0 < $mx1 && $mx0 < $rx1 && $ry0 < $my1 && $my0 < $ry1} {
        incr row_hits
      }
    }
  }
  if {$row_hits > 0} {
    lappend problems "$row_hits rows run under a macro"
  }
  set figure "[llength $macros] macros, [llength $problems] problems"
  if {[llength $problems] > 0} {
    append figure ": [join [lrange $problems 0 4] {; }]"
  }
  stage_result $stage macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] $figure
}

# Check that every supply pin is on its net and reaches the grid
proc check_supplies {stage {grid none}} {
  set block [ord::get_db_block]
  global_connect
  set wrong {}
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr checked
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set figure "$checked supply pins, [llength $wrong] not on VDD or VSS"
  if {[llength $wrong] > 0} {
    append figure ": [join [lrange $wrong 0 4] {, }]"
  }
  set passed [expr {$checked > 0 && [llength $wrong] == 0}]

  # Check each net's grid, SRAM rings included
  if {$grid ne "none"} {
    foreach net {VDD VSS} {
      set report $::build_dir/${stage}_[string tolower $net]_grid.rpt
      file delete $report
      set options [list -net $net -error_file $report]
      if {$grid eq "floorplan"} {
        lappend options -floorplanning
      }
      set failed [catch {check_power_grid {*}$options}]
      set faults 0
      if {[file readable $report]} {
        set handle [open $report r]
        set faults [llength [regexp -all -inline -line {bbox = } [read $handle]]]
        close $handle
      }
      if {$failed && $faults == 0} {
        set faults 1
      }
      append figure [format ", %s grid %s (%d unconnected shapes or pins)" $net [expr {$failed ? "open" : "joined"}] $faults]
      if {$failed} {
        set passed 0
      }
    }
  }
  stage_result $stage supplies $passed $figure
}

# Check that the standard cells are legal
proc check_legal {stage} {
  set report $::build_dir/${stage}_placement.rpt
  file delete $report
  set failed [catch {check_placement -verbose -report_file_name $report} message]
  set faults 0
  if {[file readable $report]} {
    set handle [open $report r]
    set faults [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
  }
  set passed [expr {!$failed && $faults == 0}]
  stage_result $stage placement $passed [expr {$passed ? "legal" : "illegal: $faults faults, $message"}]
}

# End the stage, failing it on any check
proc finish_stage {stage} {
  if {[llength $::stage_failures] > 0} {
    puts "$stage: failed checks: [join $::stage_failures { }]"
    exit 1
  }
  puts "$stage: all checks passed"
}
