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

# Connect supply pins
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The met4 straps are the block's supply pins, for the SoC's met5 grid above.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Export the SRAM rings as supply pins
# The rings are closed to the side on met3 and met4, so only the SoC's met5 can reach them; their
# met4 sides become pins of the block beside the straps.
set ring_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getName] ne "met4"} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        $bpin setPlacementStatus FIRM
        incr ring_pins
      }
    }
  }
}
puts "pdn: exported $ring_pins SRAM ring sides as supply pins"

# Check and save
# The DEF of this stage is the starting floorplan that the floorplan check measures.
check_unconstrained pdn
check_macros pdn
check_supplies pdn floorplan
finish_stage pdn
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
puts "pdn: wrote $build_dir/3_pdn.odb and .def"
