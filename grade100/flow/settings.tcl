# Loksa-BF-100 flow settings, read after rev A's

# The grade's constraints: the core clock at 10.0 ns
set sdc_file [file normalize constraints/loksa_bf_100.sdc]

# Floorplan
# Pins take rev A's shapes from its committed abstract.
set pin_source_lef [file normalize views/reva/loksa_bf.lef]
# Port 0 capture registers are gathered in the channel beside each bank's dout0 pins, this deep
# and this far past the end pins.
set port0_depth 20.0
set port0_side 20.0

# Detailed placement
# The grade keeps no reserve for rev B's rounding on the east port path, only room for the tree.
set east_port_margin 0.3
set east_port_repair_margin 0.55
# The logic-bound classes of the placement report keep this much setup slack for the tree's skew.
set logic_bound_classes {{phase path} {complex multiply} {accumulator loop}}
set placed_skew_reserve 0.3

# Clock tree
# Test mode selects the reset bypasses all over the core, so its net is repaired with scan enable's.
set test_mode_port test_mode
# Each macro hangs on the tree by one small tap, whose load leaves the tree's balance as built.
set macro_clock_tap sky130_fd_sc_hd__clkbuf_4
