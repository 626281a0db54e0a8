# Loksa-BF rev C flow settings, read after rev A's

# Rev C's constraints: rev A's clocks and budgets
set sdc_file [file normalize constraints/loksa_bf_revc.sdc]
