# Loksa-BF rev C, sign-off configuration
include = "signoff/loksa_bf_revc.limits.toml"
design = "revc/design.json"

# the layout judged: the final one, or the placed one for the grid checks before routing
[vars]
layout_def = "build/revc/flow/final.def"

[files]
synth = "build/revc/synth/loksa_bf.v"
def = "$layout_def"
gds = "build/revc/flow/final.gds"

# Rev C drops into rev A's place in the SoC: pins, pin order, outline and the met5 straps stay.
# The macros keep rev A's places, and the logic is placed anew.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["met5"]
reason = "all-layer stepping of rev A1's function with a clock gate on each macro port, in rev A's footprint"

# Static drop with the met5 straps fed only at their ends on the west and east edges, where the
# SoC's grid joins them; over the block the SoC has no metal above met5.
[power]
sources.VDD = [
  ["met5", 1.7, 39.1], ["met5", 3131.82, 39.1],
  ["met5", 1.7, 168.3], ["met5", 3131.82, 168.3],
  ["met5", 1.7, 297.5], ["met5", 3131.82, 297.5],
  ["met5", 1.7, 426.7], ["met5", 3131.82, 426.7],
  ["met5", 1.7, 555.9], ["met5", 3131.82, 555.9],
  ["met5", 1.7, 685.1], ["met5", 3131.82, 685.1],
  ["met5", 1.7, 814.3], ["met5", 3131.82, 814.3],
  ["met5", 1.7, 943.5], ["met5", 3131.82, 943.5],
  ["met5", 1.7, 1072.7], ["met5", 3131.82, 1072.7],
  ["met5", 1.7, 1201.9], ["met5", 3131.82, 1201.9],
  ["met5", 1.7, 1331.1], ["met5", 3131.82, 1331.1],
  ["met5", 1.7, 1460.3], ["met5", 3131.82, 1460.3]
]
sources.VSS = [
  ["met5", 1.7, 103.7], ["met5", 3131.82, 103.7],
  ["met5", 1.7, 232.9], ["met5", 3131.82, 232.9],
  ["met5", 1.7, 362.1], ["met5", 3131.82, 362.1],
  ["met5", 1.7, 491.3], ["met5", 3131.82, 491.3],
  ["met5", 1.7, 620.5], ["met5", 3131.82, 620.5],
  ["met5", 1.7, 749.7], ["met5", 3131.82, 749.7],
  ["met5", 1.7, 878.9], ["met5", 3131.82, 878.9],
  ["met5", 1.7, 1008.1], ["met5", 3131.82, 1008.1],
  ["met5", 1.7, 1137.3], ["met5", 3131.82, 1137.3],
  ["met5", 1.7, 1266.5], ["met5", 3131.82, 1266.5],
  ["met5", 1.7, 1395.7], ["met5", 3131.82, 1395.7],
  ["met5", 1.7, 1524.9], ["met5", 3131.82, 1524.9]
]

# functional and scan shift modes, one constraint file
[[mode]]
name = "func"
sdc = ["constraints/loksa_bf_revc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loksa_bf_revc.sdc"]

# macro port and lane clock gates, judged at the macro pins and gate cells inside the design, so
# on the RTL alone
[[extra_bench]]
top = "loksa_bf_tb"
files = ["build/revc/src/tb/loksa_bf_model.sv", "build/revc/src/tb/loksa_bf_tb.sv", "tests/revc_macro_gate_check.sv"]
plusargs = ["+test=backpressure", "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]

[[extra_bench]]
top = "loksa_bf_tb"
files = ["build/revc/src/tb/loksa_bf_model.sv", "build/revc/src/tb/loksa_bf_tb.sv", "tests/revc_lane_gate_check.sv"]
plusargs = ["+test=backpressure", "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]

# SRAM macros, with a quiet simulation model of the same pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# run-time copy of the kit's abstract with gate areas on the inputs, built by the flow
lef = "build/revc/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# committed abstract and timing views of rev C, held equal to the rebuilt ones
[[rebuilt]]
committed = "views/revc/*.lef"
built = "build/views/revc/*.lef"

[[rebuilt]]
committed = "views/revc/*.lib"
built = "build/views/revc/*.lib"
