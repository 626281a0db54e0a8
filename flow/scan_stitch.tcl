# Scan chain stitching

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

proc scan_output_function {master pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if {$lib_pin eq ""} {
    return ""
  }
  if {[catch {get_property $lib_pin function} function]} {
    return ""
  }
  return $function
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace a clock net back through buffers, inverters and clock gates
proc scan_clock_source {net} {
  set invert 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return [list $port $invert]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return [list "" $invert]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [scan_signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return [list "" $invert]
      }
      set next [lindex $inputs 0]
      if {[string match "*!*" [scan_output_function $master [[$driver getMTerm] getName]]]} {
        set invert [expr {!$invert}]
      }
    }
    set net [$next getNet]
  }
  return [list "" $invert]
}

# Trace a data net back through buffers and inverters
proc scan_data_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list logic $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

# Find the one functional load of a flop's outputs, through buffers
proc scan_single_load {inst} {
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      if {[[$load getMaster] findMTerm SCD] ne "NULL"} {
        if {$pin eq "SCD" || $pin eq "SCE"} {
          continue
        }
        lappend loads [list $load $pin]
        continue
      }
      set outputs {}
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength [scan_signal_inputs $load]] != 1 || [llength $outputs] != 1} {
        return ""
      }
      lappend nets {*}$outputs
    }
  }
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D"} {
    return ""
  }
  return [lindex $loads 0 0]
}

# Remove a constant driver tree that nothing reads any more
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set net_name [$net getName]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs [scan_signal_inputs $inst]
  if {[llength $inputs] > 1} {
    puts "scan_stitch: warning: [$inst getName] drove only $net_name and is left in place"
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getBTerms]] > 0} {
        return
      }
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
    }
  }
  set input_nets {}
  foreach iterm $inputs {
    lappend input_nets [$iterm getNet]
  }
  set inst_name [$inst getName]
  set master_name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  puts "scan_stitch: removed $master_name $inst_name"
  foreach input_net $input_nets {
    scan_remove_dead $input_net
  }
}

proc scan_port_bterm {block port index count} {
  set bterm [$block findBTerm "$port\[$index\]"]
  if {$bterm eq "NULL" && $count == 1} {
    set bterm [$block findBTerm $port]
  }
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port\[$index\]"
  }
  return $bterm
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set index 0
    while {[$block findNet "scan_q_$index"] ne "NULL"} {
      incr index
    }
    set net [odb::dbNet_create $block "scan_q_$index"]
    $iterm connect $net
  }
  return $net
}

proc scan_move_pin {iterm net} {
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set scan_block [ord::get_db_block]
set scan_clock_chains [scan_setting scan_clock_chains {clk 7 hclk 1}]
set scan_enable_port [scan_setting scan_enable_port scan_en]
set scan_in_port [scan_setting scan_in_port scan_in]
set scan_out_port [scan_setting scan_out_port scan_out]
set scan_async_ports [scan_setting scan_async_ports {rst_n hresetn}]
set scan_out_buffer [scan_setting scan_out_buffer sky130_fd_sc_hd__buf_2]
if {[info exists ::build_dir]} {
  set report_default $::build_dir/scan_chains.rpt
  set list_default $::build_dir/scan_chains.txt
} elseif {[info exists ::env(REPORTS_DIR)] && [info exists ::env(RESULTS_DIR)]} {
  set report_default $::env(REPORTS_DIR)/scan_chains.rpt
  set list_default $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set report_default scan_chains.rpt
  set list_default scan_chains.txt
}
set scan_chain_report [scan_setting scan_chain_report $report_default]
set scan_chain_list [scan_setting scan_chain_list $list_default]
set chain_count 0
dict for {clock count} $scan_clock_chains {
  incr chain_count $count
}
puts "scan_stitch: design [$scan_block getName], $chain_count chains on clocks [dict keys $scan_clock_chains]"

# Collect scan flops and reject plain ones
set scan_flops {}
set plain_flops {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
    lappend plain_flops [get_full_name $cell]
  }
}
if {[llength $plain_flops] > 0} {
  error "scan_stitch: [llength $plain_flops] flops are no scan flops, such as [lindex $plain_flops 0]"
}
puts "scan_stitch: [llength $scan_flops] scan flops"

# Trace each flop to its clock port
array unset clock_of_net
array set clock_of_net {}
array unset flop_clock
array set flop_clock {}
array unset flop_falling
array set flop_falling {}
set unclocked {}
set unplaced 0
foreach inst $scan_flops {
  set clock_iterm [$inst findITerm CLK]
  set falling 0
  if {$clock_iterm eq "NULL"} {
    set clock_iterm [$inst findITerm CLK_N]
    set falling 1
  }
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} {
    lappend unclocked "[$inst getName] (no clock net)"
    continue
  }
  if {![info exists clock_of_net($net)]} {
    set clock_of_net($net) [scan_clock_source $net]
  }
  lassign $clock_of_net($net) port invert
  if {![dict exists $scan_clock_chains $port]} {
    lappend unclocked "[$inst getName] (clocked from '$port')"
    continue
  }
  set flop_clock($inst) $port
  set flop_falling($inst) [expr {$falling ^ $invert}]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {[llength $unclocked] > 0} {
  foreach line [lrange $unclocked 0 19] {
    puts "scan_stitch: no scan clock for $line"
  }
  error "scan_stitch: [llength $unclocked] flops left out, their clock is none of [dict keys $scan_clock_chains]"
}
if {$unplaced > 0} {
  puts "scan_stitch: warning: $unplaced flops are not placed, so their order is arbitrary"
}

# Find synchroniser first stages and the stages behind them
array unset first_stage
array set first_stage {}
foreach inst $scan_flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  lassign [scan_data_source $data_net] kind source
  if {$kind eq "port" && [lsearch -exact $scan_async_ports $source] >= 0} {
    set first_stage($inst) "port $source"
  } elseif {$kind eq "flop" && $flop_clock($source) ne $flop_clock($inst)} {
    set first_stage($inst) "[$source getName] ($flop_clock($source))"
  }
}
array unset in_unit
array set in_unit {}
set units_by_clock [dict create]
foreach inst [array names first_stage] {
  set unit [list $inst]
  set in_unit($inst) 1
  set stage $inst
  while {1} {
    set next [scan_single_load $stage]
    if {$next eq "" || [info exists in_unit($next)] || [info exists first_stage($next)]
        || $flop_clock($next) ne $flop_clock($inst)} {
      break
    }
    lappend unit $next
    set in_unit($next) 1
    set stage $next
  }
  dict lappend units_by_clock $flop_clock($inst) $unit
}
foreach inst $scan_flops {
  if {![info exists in_unit($inst)]} {
    dict lappend units_by_clock $flop_clock($inst) [list $inst]
  }
}
puts "scan_stitch: [array size first_stage] synchroniser first stages, kept ahead of their next stage"

# Split each clock's flops into regions by x and walk each region in a serpentine
set row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]
set chains {}
set chain_clocks {}
dict for {clock count} $scan_clock_chains {
  if {![dict exists $units_by_clock $clock]} {
    error "scan_stitch: no flops on clock $clock"
  }
  set keyed {}
  set flop_total 0
  foreach unit [dict get $units_by_clock $clock] {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list $x $y $unit]
    incr flop_total [llength $unit]
  }
  if {$flop_total < $count} {
    error "scan_stitch: $flop_total flops on clock $clock are too few for $count chains"
  }
  set keyed [lsort -integer -index 0 $keyed]
  set base [expr {$flop_total / $count}]
  set extra [expr {$flop_total % $count}]
  array unset taken
  set start 0
  for {set region 0} {$region < $count} {incr region} {
    set target [expr {$base + ($region < $extra ? 1 : 0)}]

    # Fill the region in x order, passing over a unit that would overfill it
    set members {}
    set size 0
    for {set index $start} {$index < [llength $keyed] && $size < $target} {incr index} {
      if {[info exists taken($index)]} {
        continue
      }
      set length [llength [lindex $keyed $index 2]]
      if {$size + $length <= $target} {
        lappend members [lindex $keyed $index]
        set taken($index) 1
        incr size $length
      }
    }
    while {[info exists taken($start)]} {
      incr start
    }
    if {$size != $target} {
      error "scan_stitch: region $region of $clock holds $size flops, not $target"
    }

    # Band height for a serpentine of least wire
    set xs {}
    set ys {}
    foreach member $members {
      lappend xs [lindex $member 0]
      lappend ys [lindex $member 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    set y_low [lindex $ys 0]
    set width [expr {max($x_high - $x_low, $row_height)}]
    set height [expr {max([lindex $ys end] - $y_low, $row_height)}]
    set band [expr {max(int(sqrt(3.0 * $width * $height / max([llength $members], 1))), $row_height)}]
    set ordered {}
    foreach member $members {
      lassign $member x y unit
      set row [expr {($y - $y_low) / $band}]
      if {$row % 2} {
        set along [expr {$x_high - $x}]
      } else {
        set along [expr {$x - $x_low}]
      }
      lappend ordered [list $row $along $unit]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Put falling-edge flops first, so that each shift moves one place
    set falling_units {}
    set rising_units {}
    foreach entry $ordered {
      set unit [lindex $entry 2]
      if {$flop_falling([lindex $unit 0])} {
        lappend falling_units $unit
      } else {
        lappend rising_units $unit
      }
    }
    set units [concat $falling_units $rising_units]

    # Keep a first stage off the end of the chain, and prefer a last flop that drives no port
    set last [expr {[llength $units] - 1}]
    set index -1
    for {set candidate $last} {$candidate >= 0 && $candidate > $last - 16} {incr candidate -1} {
      set inst [lindex $units $candidate end]
      if {![info exists first_stage($inst)]} {
        if {$index < 0} {
          set index $candidate
        }
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0} {
          set index $candidate
          break
        }
      }
    }
    for {set candidate $last} {$index < 0 && $candidate >= 0} {incr candidate -1} {
      if {![info exists first_stage([lindex $units $candidate end])]} {
        set index $candidate
      }
    }
    if {$index < 0} {
      error "scan_stitch: every flop of region $region of $clock is a synchroniser first stage"
    }
    if {$index != $last} {
      set unit [lindex $units $index]
      set units [linsert [lreplace $units $index $index] end $unit]
    }

    set chain {}
    foreach unit $units {
      lappend chain {*}$unit
    }
    lappend chains $chain
    lappend chain_clocks $clock
  }
}

# Check that every flop is in exactly one chain
array unset seen
array set seen {}
set placed_total 0
foreach chain $chains {
  foreach inst $chain {
    if {[info exists seen($inst)]} {
      error "scan_stitch: [$inst getName] is in two chains"
    }
    set seen($inst) 1
    incr placed_total
  }
}
if {$placed_total != [llength $scan_flops]} {
  set missing {}
  foreach inst $scan_flops {
    if {![info exists seen($inst)]} {
      lappend missing [$inst getName]
    }
  }
  error "scan_stitch: [llength $missing] flops are in no chain, such as [lindex $missing 0]"
}

# Find the scan enable net
set enable_bterm [$scan_block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  error "scan_stitch: no port $scan_enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $enable_bterm connect $enable_net
}

# Stitch each chain from its scan input to its scan output
set out_master [[ord::get_db] findMaster $scan_out_buffer]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  puts "scan_stitch: chain $index on [lindex $chain_clocks $index], [llength $chain] flops"

  set in_bterm [scan_port_bterm $scan_block $scan_in_port $index $chain_count]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block [$in_bterm getName]]
    $in_bterm connect $net
  }
  foreach inst $chain {
    scan_move_pin [$inst findITerm SCD] $net
    scan_move_pin [$inst findITerm SCE] $enable_net
    set net [scan_output_net $scan_block $inst]
  }

  # Replace the constant on the scan output
  set out_bterm [scan_port_bterm $scan_block $scan_out_port $index $chain_count]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    scan_remove_dead $old_net
  }

  # Buffer the last Q where its net already reaches a port
  if {[llength [$net getBTerms]] > 0} {
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $scan_block $out_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $scan_block "scan_out_net_$index"]
    [$buffer findITerm X] connect $net
  }
  if {0} {
    $net rename [$out_bterm getName]
  }
  $out_bterm connect $net
}

if {[$scan_block findBTerm "$scan_in_port\[$chain_count\]"] ne "NULL"} {
  puts "scan_stitch: warning: $scan_in_port has more bits than the $chain_count chains, the rest stay unused"
}

# Check every chain by walking its connections
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[scan_port_bterm $scan_block $scan_in_port $index $chain_count] getNet]
  foreach inst [lindex $chains $index] {
    if {[[$inst findITerm SCD] getNet] ne $net || [[$inst findITerm SCE] getNet] ne $enable_net} {
      error "scan_stitch: chain $index is broken at [$inst getName]"
    }
    set net [[$inst findITerm Q] getNet]
  }
  set out_net [[scan_port_bterm $scan_block $scan_out_port $index $chain_count] getNet]
  if {$out_net ne $net} {
    set driver [scan_net_driver $out_net]
    if {$driver eq "" || [[[$driver getInst] findITerm A] getNet] ne $net} {
      error "scan_stitch: chain $index does not reach its scan output"
    }
  }
}

# Write the chain report
set handle [open $scan_chain_report w]
puts $handle "Scan chains of [$scan_block getName]"
puts $handle ""
puts $handle [format "%-5s %-6s %6s  %-40s %s" chain clock length first last]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  puts $handle [format "%-5d %-6s %6d  %-40s %s" $index [lindex $chain_clocks $index] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts $handle ""
puts $handle "Synchroniser first stages (D from)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names first_stage]] {
  puts $handle "  [$inst getName] ($first_stage($inst))"
}
close $handle

# Write the chain list
set handle [open $scan_chain_list w]
puts $handle "# scan chains of [$scan_block getName]: chain position instance"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  puts $handle "# chain $index clock [lindex $chain_clocks $index] length [llength $chain]"
}
for {set index 0} {$index < $chain_count} {incr index} {
  set position 0
  foreach inst [lindex $chains $index] {
    puts $handle "$index $position [$inst getName]"
    incr position
  }
}
close $handle
puts "scan_stitch: chain report in $scan_chain_report, chain list in $scan_chain_list"
puts "scan_stitch: done"
