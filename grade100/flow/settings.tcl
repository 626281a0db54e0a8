# Loksa-BF-100 flow settings, read after rev A's

# The grade's constraints: the core clock at 10.0 ns
set sdc_file [file normalize constraints/loksa_bf_100.sdc]
