# Crozon-CPR metal-only change sign-off configuration: STATUS bit 11 made
# on the spare-cell base's metal layers alone

include = ["signoff/crozon_fast.limits.toml", "signoff/crozon.sources.toml"]
design = "eco/metal/design.json"

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The patched RTL's netlist, and the changed layout
[files]
synth = "build/crozon_fast_metal/synth.v"
def = "build/crozon_fast_metal/final.def"
gds = "build/crozon_fast_metal/final.gds"

# What the change keeps of the spare-cell base: every cell in its place,
# fill included, and the clock tree
[frozen]
start = "build/crozon_fast_spares/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change reconnects spare cells of the base on its metal and via layers alone"

# Size of the change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/crozon_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crozon_fast/shift.sdc"]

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
