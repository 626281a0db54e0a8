# Spare faults for the floorplan check, applied to a copy of a layout's DEF

# Remove cluster 7, its flop and tie cell with it
/^ *- spare_c07_[a-z0-9_]* sky130_fd_sc_hd__/d
s/ ( spare_c07_[a-z0-9_]* [A-Z0-9_]* )//g
