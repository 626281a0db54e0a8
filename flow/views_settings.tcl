# Loksa-BF view settings
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_checks.tcl]

# Layout and outputs
set view_dir [file normalize $::env(VIEWS_DIR)]
set view_work $view_dir/work
set layout_db $build_dir/final.odb
file mkdir $view_work

# Corners
# Each corner takes the cell library and the extraction rules of the same corner.
set view_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set view_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set view_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# The platform's technology LEF gives the cuts no resistance, so each corner takes those of the
# kit's technology LEF of the same corner: max at ss, nom at tt, min at ff.
set view_cut_lefs {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set view_cut_layers {mcon via via2 via3 via4}
# The SRAMs have only a typical view, which serves at every corner with this derate.
set macro_derate 0.10

proc view_corner {} {
  if {![info exists ::env(VIEWS_CORNER)] || $::env(VIEWS_CORNER) ni $::view_corners} {
    error "views: set VIEWS_CORNER to one of $::view_corners"
  }
  return $::env(VIEWS_CORNER)
}

proc view_cell_lib {corner} {
  return $::kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

proc view_rules_file {corner} {
  return $::view_rules_dir/rules.openrcx.sky130A.[dict get $::view_rules $corner].calibre
}

proc view_cut_lef {corner} {
  return $::kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__[dict get $::view_cut_lefs $corner].tlef
}

proc view_spef {corner} {
  return $::view_dir/$::design_top\_$corner.spef
}

# Require the inputs of a session
proc view_inputs {args} {
  foreach path $args {
    if {![file exists $path] || [file size $path] == 0} {
      error "views: $path is missing or empty"
    }
  }
}

# Copy a written view under a header of its own
# The writer's stamp in the first line gives way to one that names the project's make target.
proc view_publish {raw path header} {
  set in [open $raw]
  set text [read $in]
  close $in
  if {[string match "*generated-by:*" [lindex [split $text \n] 0]]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
  }
  set out [open $path w]
  puts -nonewline $out "$header\n$text"
  close $out
  file delete $raw
  puts "views: wrote $path, [file size $path] bytes"
}
