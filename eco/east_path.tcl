# Loksa-BF east port path of a routed database
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# Read the database at both corners on extracted wires
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ss $macro_lib
read_liberty -corner ff $fast_lib
read_liberty -corner ff $macro_lib
read_db $::env(EAST_PATH_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EAST_PATH_DB).spef
read_spef $::env(EAST_PATH_DB).spef

# Report the paths into the east port register, its data bits alone too, and the worst slacks
foreach {label registers} [list register $east_port_registers data {u_east_tx.east_tdata*}] {
  set pins [get_pins -of_objects [get_cells $registers] -filter "name == D"]
  set path [lindex [find_timing_paths -to $pins -scenes ss -path_delay max -group_path_count 1] 0]
  puts [format "east_path: %s %s: %.3f ns at ss, %s -> %s" $::env(EAST_PATH_DB) $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach corner {ss ff} {
  foreach delay {max min} {
    set worst ""
    foreach candidate [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [get_property $candidate slack] < $worst} {
        set worst [get_property $candidate slack]
      }
    }
    puts [format "east_path: %s %s worst slack %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}
