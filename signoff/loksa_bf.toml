# Loksa-BF beamformer, sign-off configuration
include = "signoff/loksa_bf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/loksa_bf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# functional and scan shift modes, one constraint file
[[mode]]
name = "func"
sdc = ["constraints/loksa_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loksa_bf.sdc"]

# SRAM macros, with a quiet simulation model of the same pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
