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
    "_106210_", "_129629_", "_146554_", "_146555_", "_149650_", "_149660_", "_149661_", "_149664_",
    "_149665_", "_149669_", "_149671_", "_154275_", "_154276_", "_154277_", "_154278_", "_154279_",
    "_154280_", "_154281_", "_154282_", "rebuffer20563", "rebuffer23251", "rebuffer23267", "rebuffer23268", "rebuffer23271",
    "rebuffer23274", "rebuffer23277", "rebuffer23280", "rebuffer23281", "rebuffer23282", "rebuffer24286", "rebuffer24287", "rebuffer24288",
    "rebuffer24289", "rebuffer25961", "rebuffer25962", "rebuffer25963", "rebuffer25964", "rebuffer25965", "rebuffer25966", "rebuffer25967",
    "rebuffer25968", "rebuffer25969", "rebuffer25970", "rebuffer25971", "rebuffer25972", "rebuffer25973", "rebuffer25974", "rebuffer25975",
    "rebuffer25976", "rebuffer25977", "rebuffer25978", "rebuffer25979", "rebuffer25980", "rebuffer25981", "rebuffer25982", "rebuffer25983",
    "rebuffer25984", "rebuffer25985", "rebuffer25986", "rebuffer25987", "rebuffer25988", "rebuffer25989", "rebuffer25990", "remap25224",
    "remap25225", "remap25237", "remap25244", "remap25245", "remap25246", "remap25247", "remap25248", "remap25249",
    "remap25250", "remap25251", "remap25252", "remap25253", "remap25254", "remap25255",
    # the frame's bypass copy and its place in the group pipeline, new sinks
    # of the clock tree
    "u_control.frame_bypass*", "u_control.stage_bypass*",
]
reason = "the bypass patch removes the dead gates of the cones it replaces and adds five registers on existing clock leaves"

# Size of the patch: 5 registers and 81 gates whose structure the layout
# lacks, 78 dead gates, and 245 nets with new pins with about as many again
# that the router reroutes beside them; the record derives each bound
[[goal]]
figure = "cells_added"
max = 90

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
