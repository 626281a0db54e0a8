# Spare faults for the floorplan check, applied to a copy of a layout's DEF

# Leave one input of a spare NAND open
s/ ( spare_c07_nand2_0 A )//
