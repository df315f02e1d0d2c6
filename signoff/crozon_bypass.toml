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
    "_155954_", "_155957_", "rebuffer15639", "rebuffer19876", "rebuffer23012", "rebuffer23954", "rebuffer23955", "rebuffer25787",
    "rebuffer25788", "rebuffer25789", "rebuffer25790", "rebuffer25791", "rebuffer25792", "rebuffer25793", "rebuffer25794", "rebuffer25795",
    "rebuffer25796", "rebuffer25797", "rebuffer25799", "rebuffer25800", "rebuffer25801", "rebuffer25802", "rebuffer25803", "rebuffer25804",
    "rebuffer25805", "rebuffer25806", "rebuffer25807", "rebuffer25808", "rebuffer25809", "rebuffer25810", "rebuffer25811", "rebuffer25812",
    "rebuffer25813", "rebuffer25814", "rebuffer25815", "rebuffer25816", "rebuffer25817", "rebuffer25818", "rebuffer25819", "rebuffer25820",
    "rebuffer25821", "rebuffer25822", "rebuffer25823", "rebuffer8808", "rebuffer9085", "remap25166", "remap25167", "remap25171",
    "remap25172", "remap25173", "remap25174", "remap25175", "remap25176", "remap25177", "remap25197", "remap25198",
    "remap25199", "remap25200", "remap25201", "remap25202", "remap25203", "remap25204", "remap25205", "remap25206",
    "remap25207", "remap25208", "remap25209", "remap25210", "remap25211",
    # the frame's bypass copy and its place in the group pipeline, new sinks
    # of the clock tree
    "u_control.frame_bypass*", "u_control.stage_bypass*",
]
reason = "the bypass patch removes the dead gates of the cones it replaces and adds five registers on existing clock leaves"

# Size of the patch: 5 registers and 85 gates whose structure the layout
# lacks, 16 buffers that the slew repair puts on the patch's own nets (a
# copied gate's fanout and the scan links of a new register), 77 dead
# gates, and 281 nets with new pins and beside them that the router
# reroutes; each bound leaves a few cells for a rebuilt base, whose new
# registers may need delay cells for hold
[[goal]]
figure = "cells_added"
max = 112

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
