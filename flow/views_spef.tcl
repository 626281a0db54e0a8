# Loksa-BF parasitics at one corner
# The views' SPEF is written by sign-off's extractor (OpenROAD's, run by make views), from the
# final DEF, with the extraction rules and the cut resistances of the same corner. The router's
# own extractor gave nets a median of 18% more capacitance than sign-off's with the same rules
# (29% on nets under 20 um), so its SPEF did not describe the layout that sign-off judged (run
# record "Hand-off parasitics").
source [file join [file dirname [info script]] views_settings.tcl]
set_thread_count $threads
set corner [view_corner]
set rules [view_rules_file $corner]
set cut_lef [view_cut_lef $corner]
set layout_def $build_dir/final.def
view_inputs $layout_def $tech_lef $cell_lef $macro_lef $rules $cut_lef

# Read the final layout
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $layout_def
puts "views: read $layout_def"

# Set the cut resistances of the corner's technology LEF
# VIEWS_CUTS_ZERO=1 takes them as zero, for the comparison of make parasitics-compare only.
set in [open $cut_lef]
set tech_text [read $in]
close $in
set cuts {}
set layer ""
set is_cut 0
foreach line [split $tech_text \n] {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
    set layer $name
    set is_cut 0
  } elseif {[regexp {^\s*TYPE CUT\M} $line]} {
    set is_cut 1
  } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "views: cut layer $layer of $cut_lef is not in the layout's technology"
    }
    if {[info exists ::env(VIEWS_CUTS_ZERO)]} {
      set ohms 0.0
    }
    $tech_layer setResistance $ohms
    lappend cuts "$layer $ohms"
  }
}
if {[llength $cuts] != [llength $view_cut_layers]} {
  error "views: [llength $cuts] cut resistances in $cut_lef, not one for each of $view_cut_layers"
}
puts "views: cut resistances in ohms from $cut_lef: [join $cuts {, }]"

# Extract with the rules of the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [view_spef $corner]
puts "views: wrote [view_spef $corner] with $rules"
