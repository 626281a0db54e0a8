# Macro clock pins tied low for the RTL equivalence check

set top $::env(MACRO_CLOCKS_TOP)
set netlist $::env(MACRO_CLOCKS_NETLIST)
set macro $::env(MACRO_CLOCKS_MACRO)
set gate_pattern $::env(MACRO_CLOCKS_GATES)
set register_pattern $::env(MACRO_CLOCKS_REGISTERS)
lassign $::env(MACRO_CLOCKS_EXPECT) expected_gates expected_registers
set work [file rootname $netlist]

proc cell_list {file} {
  set channel [open $file]
  set cells [split [string trim [read $channel]] "\n"]
  close $channel
  return [lmap cell $cells { lindex [split $cell /] 1 }]
}

# Read the netlist with the libraries as boxes
foreach library $::env(MACRO_CLOCKS_LIBS) {
  yosys read_liberty -lib $library
}
yosys read_verilog -icells $netlist
yosys hierarchy -top $top
yosys cd $top

# Remove cells that drove nothing before, so that only the tie's own removals are listed
yosys select -write $work.read t:*
yosys opt_clean
yosys select -write $work.before t:*
set idle [expr {[llength [cell_list $work.read]] - [llength [cell_list $work.before]]}]
puts "tie_macro_clocks: $idle cells drove nothing before the tie"

# Tie the clock pins of every macro low
yosys select -write $work.macros t:$macro
set macros [cell_list $work.macros]
foreach cell $macros {
  yosys connect -port $cell clk0 1'b0
  yosys connect -port $cell clk1 1'b0
}
puts "tie_macro_clocks: [llength $macros] macros with clk0 and clk1 tied low"
if {[llength $macros] == 0} {
  puts "tie_macro_clocks: no $macro in $netlist"
  exit 1
}

# Remove what now drives nothing, and sort it
# Only the port clock gates, the port 1 select registers and unnamed logic before them may go.
yosys opt_clean
yosys select -write $work.after t:*
set kept [dict create]
foreach cell [cell_list $work.after] { dict set kept $cell 1 }
set gates 0
set registers 0
set logic 0
set failed 0
foreach cell [cell_list $work.before] {
  if {[dict exists $kept $cell]} continue
  if {[regexp -- $gate_pattern $cell]} {
    incr gates
  } elseif {[regexp -- $register_pattern $cell]} {
    incr registers
  } elseif {[regexp {^_[0-9]+_$} $cell]} {
    incr logic
  } else {
    puts "tie_macro_clocks: removed $cell, which is neither a port clock gate nor a port 1 select"
    set failed 1
  }
}
puts "tie_macro_clocks: removed $gates port clock gates, $registers port 1 select registers and $logic logic cells"
if {$gates != $expected_gates || $registers != $expected_registers} {
  puts "tie_macro_clocks: expected $expected_gates port clock gates and $expected_registers port 1 select registers"
  set failed 1
}
if {$failed} { exit 1 }

yosys write_verilog -noattr -noexpr $netlist
