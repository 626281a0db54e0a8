# Loksa-BF power grid
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]
set_thread_count $threads

# Read the taps
read_liberty $slow_lib
read_liberty $macro_lib
read_db $build_dir/2_taps.odb
set ::SIGNOFF_MODE func
read_sdc $sdc_file
puts "pdn: read $build_dir/2_taps.odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the met5 straps on the SoC's tracks
# The offset counts from the core's south edge to the first strap's centre, and the VSS strap
# of each pair lies half a pitch above its VDD strap.
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set top_strap_offset [expr {$top_strap_first_centre - $core_south}]
set top_strap_spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]

# Build rails and straps
# The met5 straps reach the die edge and are the block's supply pins. Over the SRAMs they cross
# both met4 sides of every ring, which are closed to the side on met3 and met4.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $top_strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing $top_strap_spacing -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# Join the SRAM rings to the met5 straps
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_connect -grid sram -layers [list $strap_layer $top_strap_layer]
pdngen

# Collect the met4 signal pins of the macros
set pin_boxes {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[[$geometry getTechLayer] getName] ne $strap_layer} continue
    lappend pin_boxes [box_list [$iterm getBBox]]
  }
}

# Pull the met4 strap ends back from the macro read pins
# The band straps end 0.6 um from the macros, beside their met4 pins, and no wire can leave such a
# pin along the strap. An end within reach of a pin is cut back to its last via down to the rails,
# below which the strap carries no current, and a via4 on the cut part goes with it.
proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}
set reach [expr {round($strap_end_reach * $dbu)}]
set trimmed 0
set dropped 0
set gone [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rail_vias {}
    set top_vias {}
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        if {[[$via getTopLayer] getName] eq $strap_layer} {
          lappend rail_vias [box_list $box]
        } elseif {[[$via getBottomLayer] getName] eq $strap_layer} {
          lappend top_vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps $box
      }
    }
    foreach box $straps {
      lassign [box_list $box] x0 y0 x1 y1
      set low_end 0
      set high_end 0
      foreach pin $pin_boxes {
        lassign $pin px0 py0 px1 py1
        if {max($px0 - $x1, $x0 - $px1) >= $reach} continue
        if {$y0 >= $py1 && $y0 - $py1 < $reach} { set low_end 1 }
        if {$y1 <= $py0 && $py0 - $y1 < $reach} { set high_end 1 }
      }
      if {!$low_end && !$high_end} continue
      set ends {}
      foreach via $rail_vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} {
          lappend ends $vy0 $vy1
        }
      }
      if {[llength $ends] == 0} continue
      set new_y0 [expr {$low_end ? [tcl::mathfunc::min {*}$ends] : $y0}]
      set new_y1 [expr {$high_end ? [tcl::mathfunc::max {*}$ends] : $y1}]
      foreach via $top_vias {
        if {[dict exists $gone $via]} continue
        lassign [box_list $via] vx0 vy0 vx1 vy1
        if {$vx0 < $x0 || $vx1 > $x1 || $vy1 < $y0 || $vy0 > $y1} continue
        if {$vy0 < $new_y0 || $vy1 > $new_y1} {
          odb::dbSBox_destroy $via
          dict set gone $via 1
          incr dropped
        }
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 $shape
      incr trimmed
    }
  }
}
puts "pdn: $dropped via4 stacks dropped with the cut ends"
puts "pdn: $trimmed $strap_layer strap ends pulled back from macro pins"

# Count the via4 joins onto the SRAM rings
set ring_joins 0
foreach net_name {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [[[via_of $box] getTopLayer] getName] eq $top_strap_layer} {
        lappend cuts [box_list $box]
      }
    }
  }
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $strap_layer} continue
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          [$inst getTransform] apply $rect
          foreach cut $cuts {
            if {[box_inside $cut [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
              incr ring_joins
            }
          }
        }
      }
    }
  }
}
puts "pdn: $ring_joins via4 stacks onto the SRAM ring sides"

# Check and save
# The DEF of this stage is the starting floorplan that the floorplan check measures.
check_unconstrained pdn
check_macros pdn
check_supplies pdn floorplan
finish_stage pdn
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
puts "pdn: wrote $build_dir/3_pdn.odb and .def"
