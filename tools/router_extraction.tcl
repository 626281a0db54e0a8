# The router's own extraction of a final layout at ss, with the kit's nominal cut resistances,
# under one of its versions or options (ROUTER_OPTION), to see whether any of them gives sign-off's
# capacitance. Run by make router-extraction-options (tools/tools.mk).
#   main f48ff27f e6c046fa 164eeb49 79f63564   set_extraction_version
#   context                                    -context_depth 5 -cc_model 10, sign-off's extractor's defaults
#   no_coupling                                -coupling_threshold 0
source [file join [file dirname [info script]] .. flow views_settings.tcl]
set_thread_count $threads
set option $::env(ROUTER_OPTION)
set rules [view_rules_file ss_100C_1v60]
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
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
set arguments {}
switch -- $option {
  context { set arguments {-context_depth 5 -cc_model 10} }
  no_coupling { set arguments {-coupling_threshold 0} }
  default { set_extraction_version $option }
}
define_process_corner -ext_model_index 0 ss_100C_1v60
extract_parasitics -ext_model_file $rules {*}$arguments
write_spef $::env(ROUTER_SPEF)
puts "router_extraction: $option wrote $::env(ROUTER_SPEF)"
