# Clock tree report

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set passed_count 0
set failed_count 0

# Take inputs from Tcl variables or the environment
proc input_value {variable key default} {
  if {[info exists ::$variable]} {
    return [set ::$variable]
  }
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  return $default
}

# Print one result
proc report {name passed figure} {
  if {$passed} {
    incr ::passed_count
    set word PASS
  } else {
    incr ::failed_count
    set word FAIL
  }
  puts [format "%s %-22s %s" $word $name $figure]
}

proc finish {} {
  puts "clock_report: $::passed_count passed, $::failed_count failed"
  exit [expr {$::failed_count > 0 ? 1 : 0}]
}

proc ns {value} {
  format %.3f $value
}

# Settle the inputs
set layout_def [input_value layout_def CLOCK_DEF ""]
set spef_file [input_value spef_file CLOCK_SPEF ""]
set corner [input_value corner CLOCK_CORNER ss_100C_1v60]
set mode [input_value mode SIGNOFF_MODE func]
set tree_setting [input_value tree_setting CLOCK_TREE auto]
set skew_limit [input_value skew_limit CLOCK_SKEW_LIMIT ""]
set sdc_file [input_value sdc_file CLOCK_SDC $project_dir/constraints/loksa_bf.sdc]

set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
if {[dict exists $corner_names $corner]} {
  set corner [dict get $corner_names $corner]
}
set platform_dir [input_value platform_dir FLOW_HOME ""]/platforms/sky130hd
set kit_dir [input_value kit_dir PDK_ROOT ""]/sky130A/libs.ref
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set inputs [list \
  "technology LEF" $platform_dir/lef/sky130_fd_sc_hd.tlef \
  "cell LEF" $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  "macro LEF" $kit_dir/sky130_sram_macros/lef/$macro_master.lef \
  "cell Liberty" $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  "macro Liberty" $kit_dir/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib \
  "parasitics setting" $platform_dir/setRC.tcl \
  "constraints" $sdc_file \
  "layout DEF" $layout_def]
if {$spef_file ne ""} {
  lappend inputs SPEF $spef_file
}

# Fail at once on a missing input
puts "clock_report: layout $layout_def, corner $corner, mode $mode"
set missing 0
foreach {what path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    report input 0 "$what not found: '$path'"
    set missing 1
  }
}
if {$mode ni {func shift}} {
  report input 0 "mode '$mode' is neither func nor shift"
  set missing 1
}
if {$skew_limit ne "" && ![string is double -strict $skew_limit]} {
  report input 0 "skew limit '$skew_limit' is not a number"
  set missing 1
}
if {$missing} {
  finish
}

# Read the layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/sky130_sram_macros/lef/$macro_master.lef
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit_dir/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
read_def $layout_def
set block [ord::get_db_block]

# Count the signal pins of a master by direction
proc signal_terms {master direction} {
  set found {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getIoType] eq $direction} {
      lappend found $term
    }
  }
  return $found
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  expr {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}
}

proc clock_load {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]}
}

# Look for repeaters between an input port and a clock pin
# A placed design without a tree has its clock ports wired straight to the clock pins, while
# the data ports may have repeaters that reach only data pins.
proc buffered_clock_port {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} continue
        if {$depth > 0 && [clock_load $load]} {
          return 1
        }
        set inst [$load getInst]
        if {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set buffered_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[buffered_clock_port [$bterm getNet]]} {
    lappend buffered_ports [$bterm getName]
  }
}
if {$tree_setting eq "auto"} {
  set ::clock_tree_built [expr {[llength $buffered_ports] > 0}]
} else {
  set ::clock_tree_built [expr {$tree_setting ? 1 : 0}]
}
if {[llength $buffered_ports] > 0} {
  puts "clock_report: repeaters between ports [join $buffered_ports {, }] and their clock pins"
} else {
  puts "clock_report: no repeater between a port and a clock pin"
}
puts "clock_report: clock tree [expr {$::clock_tree_built ? {built, clocks propagated} : {not built, clocks ideal}}] (CLOCK_TREE $tree_setting)"

# Record the clock path slew limits of the constraints as they are read
namespace eval ::clock_report {
  variable limits {}
}
rename set_max_transition ::clock_report::sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_report::limits [list [lindex $values 0] [lindex $values 1]]
  }
  uplevel 1 [list ::clock_report::sdc_set_max_transition {*}$args]
}

# Read the constraints and the parasitics
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
rename set_max_transition {}
rename ::clock_report::sdc_set_max_transition set_max_transition
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "clock_report: parasitics from $spef_file"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Find the registers by their timing model
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}

proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [dict exists $::registers [sta_name $inst]]}
}

proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  get_pins "[[$iterm getInst] getName]/[string map {\[ \\\[ \] \\\]} $name]"
}

# Walk one clock tree from its port
# Every cell on the clock below the port that is neither a register nor a macro passes the
# clock on through all its outputs (repeaters, clock gates, muxes).
proc walk_tree {net} {
  set tree {pins {} registers {} macros {} repeaters 0 gates 0 other {}}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        dict lappend tree pins $load
        if {[[$inst getMaster] isBlock]} {
          dict lappend tree macros $load
        } elseif {[is_register $inst]} {
          if {[[$load getMTerm] getSigType] eq "CLOCK"} {
            dict lappend tree registers $load
          } else {
            dict lappend tree other $load
          }
        } else {
          dict incr tree [expr {[is_repeater $inst] ? "repeaters" : "gates"}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              dict lappend tree pins $out
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $tree
}

# Trace read data pins to their capture registers through repeaters
proc capture_registers {macro pattern} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_register $inst]} {
          foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
              dict set found [$inst getName] $term
            }
          }
        } elseif {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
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

# Read the rising clock arrival at a pin, late or early
# Ideal clocks have no network latency, so every pin is at the clock edge.
proc arrival {iterm side} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set value [get_property [sta_pin $iterm] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "no rising clock arrival at [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Name the clock gates between a register clock pin and the port
proc clock_path_gates {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      lappend gates "[sta_name $inst] ([[$inst getMaster] getName])"
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [sta::is_clock [sta_pin $candidate]]} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  if {[llength $gates] == 0} {
    return "no gate"
  }
  join $gates ", "
}

proc statistics {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Resolve the slew limits to clocks
set slew_limits {}
foreach limit $::clock_report::limits {
  lassign $limit value objects
  if {[catch {get_clocks $objects} clocks] || [llength $clocks] == 0} {
    set clocks [all_clocks]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}
if {[llength $::clock_report::limits] == 0} {
  puts "clock_report: the constraints set no set_max_transition -clock_path limit, so clock slews are reported only"
}
if {$skew_limit eq ""} {
  puts "clock_report: no skew limit given (CLOCK_SKEW_LIMIT), so skew is reported only"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    report "${name}_tree" 0 "clock has [llength $sources] source pins, one port expected"
    continue
  }
  set bterm [$block findBTerm [get_full_name $sources]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    report "${name}_tree" 0 "no net on port [get_full_name $sources]"
    continue
  }
  puts ""
  puts "Clock $name, period [ns [get_property $clock period]] ns, port [get_full_name $sources]"
  set tree [walk_tree [$bterm getNet]]
  set register_pins [dict get $tree registers]
  set macro_pins [dict get $tree macros]
  puts "  [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins,\
    [dict get $tree repeaters] repeaters, [dict get $tree gates] gates and muxes, [llength [dict get $tree pins]] pins in all"
  if {[llength [dict get $tree other]] > 0} {
    puts "  [llength [dict get $tree other]] register pins other than clock pins on the clock"
  }
  if {[llength $register_pins] == 0} {
    report "${name}_tree" 0 "no register clock pin on the clock"
    continue
  }

  # Insertion delay and skew at the register clock pins
  set late {}
  set early {}
  foreach pin $register_pins {
    lappend late [arrival $pin max]
    lappend early [arrival $pin min]
  }
  lassign [statistics $late] late_min late_mean late_max
  lassign [statistics $early] early_min early_mean early_max
  set skew [expr {$late_max - $late_min}]
  puts "  insertion at the register clock pins, late: min [ns $late_min] mean [ns $late_mean] max [ns $late_max] ns, skew [ns $skew] ns"
  puts "  insertion at the register clock pins, early: min [ns $early_min] mean [ns $early_mean] max [ns $early_max] ns"

  # Name the earliest and latest sinks and the gates above them
  set ranked [lsort -real -index 0 [lmap pin $register_pins value $late { list $value $pin }]]
  foreach {label entries} [list earliest [lrange $ranked 0 2] latest [lreverse [lrange $ranked end-2 end]]] {
    foreach entry $entries {
      lassign $entry value pin
      puts "  $label: [sta_name [$pin getInst]] at [ns $value] ns, clocked through [clock_path_gates $pin]"
    }
  }
  if {!$::clock_tree_built} {
    puts "  the clock is ideal: every insertion is zero"
  }
  if {$skew_limit ne ""} {
    report "${name}_skew" [expr {$skew <= $skew_limit}] "[ns $skew] ns at the register clock pins, at most [ns $skew_limit] ns"
  }

  # Macro clock pins
  set macros {}
  foreach pin $macro_pins {
    dict lappend macros [[$pin getInst] getName] $pin
  }
  if {[dict size $macros] > 0} {
    puts "  macro clock pins, late and early arrival (ns):"
  }
  foreach macro_name [lsort [dict keys $macros]] {
    set line [format "    %-52s" [string map {\\ {}} $macro_name]]
    foreach pin [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [dict get $macros $macro_name]] {
      append line [format "  %s %s / %s" [[$pin getMTerm] getName] [ns [arrival $pin max]] [ns [arrival $pin min]]]
    }
    puts $line
  }

  # Port 1 clock against the read data capture registers
  # The late arrival of clk1 is held against the early arrival of each capture register, so the
  # lead holds under the derates of the constraints.
  foreach macro_name [lsort [dict keys $macros]] {
    set port1 {}
    foreach pin [dict get $macros $macro_name] {
      if {[[$pin getMTerm] getName] eq "clk1"} {
        set port1 $pin
      }
    }
    if {$port1 eq ""} continue
    set macro [$port1 getInst]
    set label [string map {\\ {}} $macro_name]
    set captures [capture_registers $macro dout1*]
    if {[llength $captures] == 0} {
      report macro_port1_lead 0 "$label: no capture register found on dout1"
      continue
    }
    set clock_late [arrival $port1 max]
    set capture_early {}
    set capture_late {}
    foreach pin $captures {
      lappend capture_early [arrival $pin min]
      lappend capture_late [arrival $pin max]
    }
    lassign [statistics $capture_early] first_capture
    lassign [statistics $capture_late] first_late
    set lead [expr {$first_capture - $clock_late}]
    report macro_port1_lead [expr {$lead >= 0.0}] [format "%s: clk1 %s ns, %d capture registers from %s ns early (%s late), lead %s ns" \
      $label [ns $clock_late] [llength $captures] [ns $first_capture] [ns $first_late] [ns $lead]]
  }

  # Slew at every pin of the tree
  set worst_slew -1.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
  foreach pin [dict get $tree pins] {
    set slew [get_property [sta_pin $pin] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin "[sta_name [$pin getInst]]/[[$pin getMTerm] getName]"
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 10} {
        puts "  slew [ns $slew] ns at [sta_name [$pin getInst]]/[[$pin getMTerm] getName] ([[[$pin getInst] getMaster] getName])"
      }
    }
  }
  if {$limit eq ""} {
    puts "  worst slew [ns $worst_slew] ns at $worst_pin, no clock path limit"
  } else {
    report "${name}_slew" [expr {$over == 0}] "worst [ns $worst_slew] ns at $worst_pin, $over of [llength [dict get $tree pins]] pins over [ns $limit] ns"
  }
}

puts ""
finish
