# Loksa-BF parasitics at one corner
source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads
set corner [view_corner]
set rules [view_rules_file $corner]
view_inputs $layout_db $rules $view_via_lef

# Read the final layout
read_db $layout_db
puts "views: read $layout_db"

# Set the cut resistances
set in [open $view_via_lef]
set tech_text [read $in]
close $in
set cuts 0
set layer ""
foreach line [split $tech_text \n] {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
    set layer $name
    set is_cut 0
  } elseif {[regexp {^\s*TYPE CUT\M} $line]} {
    set is_cut 1
  } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "views: cut layer $layer of $view_via_lef is not in the layout's technology"
    }
    $tech_layer setResistance $ohms
    incr cuts
  }
}
if {$cuts == 0} {
  error "views: no cut resistance in $view_via_lef"
}
puts "views: $cuts cut resistances from $view_via_lef"

# Extract with the rules of the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [view_spef $corner]
puts "views: wrote [view_spef $corner] with $rules"
