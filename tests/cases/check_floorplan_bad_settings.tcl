# Floorplan settings that break the targets

# Let signals onto met5, where the SoC grid runs
set routing_layers met1-met5

# Raise the macro top edges to 1.5 um above the 6.9 um grid
set macro_edge_offset 1.5

# Size the core for 40% instead of 46%
set core_utilization 0.40
