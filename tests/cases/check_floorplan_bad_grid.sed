# Grid faults for the floorplan check, applied to a copy of a layout's DEF

# Move the first VDD strap off its track by one met5 pitch
s/( 0 39100 ) ( 3133520 39100 )/( 0 42500 ) ( 3133520 42500 )/

# Remove the via4 stacks onto the SRAM ring sides, but the first of each net
/^      NEW .* via5_6_1740_/d
