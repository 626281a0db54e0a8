# Loksa-BF: setup slack of every endpoint of a final layout at ss in func mode with a given SPEF,
# under the constraints of sign-off, and the overflow flag path stage by stage. A diagnostic of
# the record 2026-12-25 hand-off parasitics, run by make parasitics-compare.
foreach name {SLACKS_LAYOUT SLACKS_SPEF SLACKS_OUT SLACKS_SDC} {
  if {![info exists ::env($name)]} {
    error "path_slacks: set $name"
  }
}
set layout $::env(SLACKS_LAYOUT)
set out_base $::env(SLACKS_OUT)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lindex [glob $layout/lib/sky130_sram_*_TT_1p8V_25C.lib] 0]
read_db $layout/final.odb
read_spef $::env(SLACKS_SPEF)
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER ss_100C_1v60
set ::clock_tree_built 1
read_sdc $::env(SLACKS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACKS_SPEF)

set out [open $out_base.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out [format "%s\t%s\t%.4f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $out
puts [format "path_slacks: worst setup %.4f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
# Rev B's worst path, from lane 0's register into the overflow flag
set flag [get_pins -quiet {u_east_tx.overflow$_DFF_PP0_/D}]
set lane [get_pins -quiet {u_east_tx.lane[0]$_DFFE_PP0P_/CLK}]
if {[llength $flag] && [llength $lane]} {
  report_checks -path_delay max -from $lane -to $flag -format full_clock_expanded \
    -fields {slew cap fanout input_pins nets} -digits 4 > $out_base\_flag.rpt
}
