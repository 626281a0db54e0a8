# Loksa-BF views' timing: the final layout timed with its own views' SPEF and SDC at one corner
# and mode, as flat timing at the SoC top reads them. Run by make views-timing-check; the
# verdict over every corner and mode is scripts/check_views_timing.py's.
foreach name {VIEWS_DIR VIEWS_LAYOUT VIEWS_CORNER VIEWS_MODE VIEWS_RESULT} {
  if {![info exists ::env($name)]} {
    error "views_timing: set $name"
  }
}
set view_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set layout_db $::env(VIEWS_LAYOUT)/final.odb
set macro_lib [glob -nocomplain $::env(VIEWS_LAYOUT)/lib/sky130_sram_*_TT_1p8V_25C.lib]
set spef $view_dir/loksa_bf_$corner.spef
set sdc $view_dir/loksa_bf_$mode.sdc
set result $::env(VIEWS_RESULT)
file delete $result
foreach path [list $layout_db $spef $sdc $kit_lib_dir/sky130_fd_sc_hd__$corner.lib {*}$macro_lib] {
  if {![file exists $path] || [file size $path] == 0} {
    error "views_timing: $path is missing or empty"
  }
}
if {[llength $macro_lib] != 1} {
  error "views_timing: no single SRAM timing view in $::env(VIEWS_LAYOUT)/lib"
}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Only this corner's libraries are loaded, since a cell read twice takes the delays of the last
# library read. The views' SDC names the slow library for the ports' driving cells; at tt and ff
# those lines take the same cell of the corner's library, in a copy beside the results.
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty [lindex $macro_lib 0]
read_db $layout_db
set in [open $sdc]
set sdc_text [read $in]
close $in
set slow_name sky130_fd_sc_hd__ss_100C_1v60
set drivers [regexp -all -- "-library $slow_name " $sdc_text]
set timed_sdc [file rootname $result].sdc
set out [open $timed_sdc w]
puts -nonewline $out [string map [list "-library $slow_name " "-library sky130_fd_sc_hd__$corner "] $sdc_text]
close $out
read_spef $spef
read_sdc $timed_sdc
read_spef $spef

# Nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without a net or whose net has no load (an unused carry out, an input port that
# nothing reads) has no wire to annotate; every other one counts.
set reported -1
regexp {Found (\d+) unannotated drivers} $annotation -> reported
set block [ord::get_db_block]
set unannotated 0
set unloaded 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match {Found *} $name]} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    error "views_timing: no pin or port $name in the layout"
  }
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    incr unannotated
    lappend missing $name
  }
}
if {$reported < 0 || $unannotated + $unloaded != $reported} {
  error "views_timing: cannot read report_parasitic_annotation ($reported drivers reported, $unannotated + $unloaded read)"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file rootname $result]_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file rootname $result]_hold.rpt
set out [open $result w]
puts $out [format "corner %s mode %s setup %.3f hold %.3f unannotated %d unloaded %d drivers %d" \
  $corner $mode $setup $hold $unannotated $unloaded $drivers]
foreach name [lrange $missing 0 19] {
  puts $out "unannotated $name"
}
close $out
puts [format "views_timing: %s %s setup %.3f ns, hold %.3f ns, %d unannotated drivers of loaded nets (%d without a load), %d driving cells of the SDC" \
  $corner $mode $setup $hold $unannotated $unloaded $drivers]
