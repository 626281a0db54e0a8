# Loksa-BF rev C flow settings, read after rev A's

# Rev C's constraints: rev A's clocks and budgets
set sdc_file [file normalize constraints/loksa_bf_revc.sdc]

# Global placement
# Each macro port's clock gate stands this far past the macro's halo, beside the clock pin.
set macro_gate_offset 1.0

# Floorplan
# Pins take rev A's shapes from its committed abstract.
set pin_source_lef [file normalize views/reva/loksa_bf.lef]
