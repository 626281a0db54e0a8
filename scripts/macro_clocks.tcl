# Loksa-BF macro clocks, half-cycle captures and port gate enables at one corner
foreach name {MACRO_LAYOUT MACRO_SPEF MACRO_SDC MACRO_CORNER MACRO_OUT} {
  if {![info exists ::env($name)]} {
    error "macro_clocks: set $name"
  }
}
set layout $::env(MACRO_LAYOUT)
set corner $::env(MACRO_CORNER)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]

# Read one corner, as sign-off does
# The SRAM has only its typical view, which serves every corner.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty [lindex [glob $layout/lib/sky130_sram_*_TT_1p8V_25C.lib] 0]
read_db $layout/final.odb
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)
puts "macro_clocks: $layout/final.odb at $corner with $::env(MACRO_SPEF)"

# Read the early and late rising arrival of clk at a pin
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no rising arrival of clk at [get_full_name $pin]"
}

# Find the worst slack of the paths between two sets of pins
proc worst_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set out [open $::env(MACRO_OUT) w]
puts $out "macro\tport\tdriver\tclock_late_ns\tcapture_early_ns\tlead_ns\tcapture_setup_ns\tcapture_hold_ns\tenable_setup_ns\tenable_hold_ns"
set missing 0
foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set clock_pin [get_pins $name/clk$port]

    # Find the driver of the macro clock pin
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
    }
    set late [lindex [rise_arrival $clock_pin] 1]

    # Time the captures of the read data at the next rising edge
    set data_pins [get_pins $name/dout$port*]
    set earliest ""
    foreach path [find_timing_paths -from $data_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set register_clock [get_pins -quiet $cell/CLK]
      if {[llength $register_clock] == 0} continue
      set early [lindex [rise_arrival $register_clock] 0]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    set capture_setup [worst_slack max -from $data_pins]
    set capture_hold [worst_slack min -from $data_pins]

    # Time the enable of the port's gate, where it has one
    set enable_setup ""
    set enable_hold ""
    set gate_pin [get_pins -quiet $driver/GATE]
    if {[llength $gate_pin] && [string match *sdlclkp* [get_property [get_cells $driver] ref_name]]} {
      set enable_setup [worst_slack max -to $gate_pin]
      set enable_hold [worst_slack min -to $gate_pin]
    }
    if {$earliest eq "" || $capture_setup eq ""} {
      puts "macro_clocks: no capture register timed from $name/dout$port"
      incr missing
      set lead ""
    } else {
      set lead [format %.3f [expr {$earliest - $late}]]
      set earliest [format %.3f $earliest]
    }
    puts $out [join [list $name $port $driver [format %.3f $late] $earliest $lead $capture_setup $capture_hold $enable_setup $enable_hold] "\t"]
    puts [format "macro_clocks: %-48s port %d clock %.3f ns, captures from %s ns, lead %s ns, setup %s ns, hold %s ns, enable setup %s ns, hold %s ns" \
      $name $port $late $earliest $lead $capture_setup $capture_hold $enable_setup $enable_hold]
  }
}
close $out
if {$missing > 0} {
  error "macro_clocks: $missing macro ports without a timed capture"
}
puts "macro_clocks: wrote $::env(MACRO_OUT)"
