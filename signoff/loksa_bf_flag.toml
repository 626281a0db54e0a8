# Loksa-BF rev A with the overflow flag, sign-off configuration
include = "signoff/loksa_bf.limits.toml"
design = "build/eco/flag/src/design.json"

[files]
synth = "build/eco/flag/synth/loksa_bf.v"
def = "build/eco/flag/flow/final.def"
gds = "build/eco/flag/flow/final.gds"

# The ECO changes rev A's routed database in place: macros, grid, clock tree and every cell of
# the start stay where they are, and routing may change only on met1 to met4.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = ["u_east_tx.overflow$_DFF_PP0_", "_14980_", "_14998_", "_14999_", "_15002_", "_15009_", "_15010_", "rebuffer4742", "rebuffer4743", "rebuffer4972", "rebuffer8655", "rebuffer8656", "rebuffer9199", "rebuffer10475"]
reason = "the overflow flag's new flop joins an existing leaf of the core clock tree; the other names are gates and buffers of the old STATUS and ID read data that the patch leaves dead and sweeps"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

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
# run-time copy of the kit's abstract with gate areas on the inputs, built by the flow
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# inputs that the interface defines but the function never reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "west_tdata[12]", "west_tdata[13]", "west_tdata[14]", "west_tdata[15]", "west_tdata[28]", "west_tdata[29]", "west_tdata[30]", "west_tdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; west_tdata bits 15:12 and 31:28 carry no sample bits"

# clock crossings of the control bridge and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.cross_request", "u_cdc_bridge.cross_acknowledge"]
reason = "request and acknowledge toggles of the bridge, each through its own synchronizer; the request takes one stage more than the bridge reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bridge_reset.first_stage"]
modes = ["func"]
reason = "the AHB reset enters the core half of the bridge through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous to clk and passes a two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.cross_address", "u_ahb_port.cross_write", "u_ahb_port.cross_wdata"]
reason = "held request bus, stable from the request toggle until the acknowledge returns; the core uses it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.cross_error", "u_cdc_bridge.cross_rdata"]
reason = "held response, stable from the acknowledge toggle until the next request; the AHB side takes it only on the synchronized acknowledge"
