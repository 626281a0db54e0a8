# Loksa-BF-100 flow settings, read after rev A's

# The grade's constraints: the core clock at 10.0 ns
set sdc_file [file normalize constraints/loksa_bf_100.sdc]

# Detailed placement
# The grade keeps no reserve for rev B's rounding on the east port path, only room for the tree.
set east_port_margin 0.3
set east_port_repair_margin 0.55
