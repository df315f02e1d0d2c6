# Crozon-CPR release 1.1 sign-off configuration: the bypass ECO on the
# released layout

include = ["signoff/crozon.limits.toml", "signoff/crozon.sources.toml"]
design = "eco/bypass/design.json"

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The patched RTL's netlist, and the ECO's layout
[files]
synth = "build/crozon_bypass/synth.v"
def = "build/crozon_bypass/final.def"
gds = "build/crozon_bypass/final.gds"

# What the ECO keeps of the released layout
[frozen]
start = "build/crozon/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the gates of the released cones that the patch replaces, left dead and
    # removed (the ECO stage lists them in eco_removed.txt)
    "_116846_", "_116847_", "_139553_", "_139554_", "_153776_", "_154893_", "_154895_", "_155953_",
    "_155954_", "_155957_", "rebuffer15639", "rebuffer19876", "rebuffer22981", "rebuffer24053", "rebuffer24054", "rebuffer25695",
    "rebuffer25696", "rebuffer25697", "rebuffer25698", "rebuffer25699", "rebuffer25700", "rebuffer25701", "rebuffer25702", "rebuffer25703",
    "rebuffer25704", "rebuffer25705", "rebuffer25707", "rebuffer25708", "rebuffer25709", "rebuffer25710", "rebuffer25711", "rebuffer25712",
    "rebuffer25713", "rebuffer25714", "rebuffer25715", "rebuffer25716", "rebuffer25717", "rebuffer25718", "rebuffer25719", "rebuffer25720",
    "rebuffer25721", "rebuffer25722", "rebuffer25723", "rebuffer25724", "rebuffer25725", "rebuffer25726", "rebuffer25727", "rebuffer25728",
    "rebuffer25729", "rebuffer25730", "rebuffer25731", "rebuffer8808", "rebuffer9085", "remap25118", "remap25119", "remap25120",
    "remap25121", "remap25122", "remap25123", "remap25124", "remap25125", "remap25126", "remap25127", "remap25128",
    "remap25145", "remap25146", "remap25147", "remap25148", "remap25149", "remap25150", "remap25151", "remap25152",
    "remap25153", "remap25154", "remap25155", "remap25156", "remap25157",
    # the frame's bypass copy and its place in the group pipeline, new sinks
    # of the clock tree
    "u_control.frame_bypass*", "u_control.stage_bypass*",
]
reason = "the bypass patch removes the dead gates of the cones it replaces and adds five registers on existing clock leaves"

# Size of the patch: 5 registers and 87 gates whose structure the layout
# lacks, one delay cell for the hold of a new register, 77 dead gates, and
# 268 nets with new pins and beside them that the router reroutes; each
# bound leaves a few cells for a rebuilt base
[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models; the kit ships none for fakeram7_128x64
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan ports in functional mode, where the specification sets no budget: each
# chain's ports keep 40% of their clock's period outside the block, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Peak load: an estimation pass of the workload run, between the figures the
# bench prints; the supply points come from the bump map
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# AXI4-Lite responses are always OKAY, and registers are whole 32-bit words
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"
