# Functional constraints with a clock path slew limit

source [file join [file dirname [info script]] .. .. constraints loksa_bf.sdc]

# Limit the clock path slew of both trees
set_max_transition 0.5 -clock_path [get_clocks {clk hclk}]
