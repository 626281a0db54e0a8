# Bad input of the views' timing check: the slow corner's parasitics as the views of release 1.3
# had them, written by the router's own extractor from the final database, with the kit's nominal
# cut resistances at every corner. Rev B's overflow flag path reads -0.082 ns at ss on them.
# For the record's comparison only, VIEWS_CUTS_ZERO=1 takes every cut resistance as zero.
source [file join [file dirname [info script]] .. .. .. flow views_settings.tcl]
set_thread_count $threads
set corner [view_corner]
set rules [view_rules_file $corner]
set nominal_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
view_inputs $layout_db $rules $nominal_lef
read_db $layout_db

set in [open $nominal_lef]
set tech_text [read $in]
close $in
set layer ""
set is_cut 0
foreach line [split $tech_text \n] {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
    set layer $name
    set is_cut 0
  } elseif {[regexp {^\s*TYPE CUT\M} $line]} {
    set is_cut 1
  } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
    if {[info exists ::env(VIEWS_CUTS_ZERO)]} {
      set ohms 0.0
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [view_spef $corner]
puts "views: wrote [view_spef $corner] by the router's extractor with $rules and $nominal_lef"
