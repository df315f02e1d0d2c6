# Crozon-CPR clock tree

# Tree cells
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Only the two strongest buffers are offered. The first tree built to the
# 60 ps limit broke it at SS on one upper net, where a BUFx8 drove 17 leaf
# buffers and its own output already reached 63 ps.
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30

# Tree cells stand at most this far apart (um). Each net of the tree then
# carries at most about 100 um of wire, over which a BUFx12f kept its loads
# under 46 ps at SS in the extracted layout of run 5, against the 60 ps
# clock-path limit of the constraints. Nets with 120 um or more reached
# 50 to 60 ps there. With the demapper of three candidates on the nearer
# ring, 50 um left one second-level net of 102 um whose four buffers read
# 60.5 ps at SS, set by the wire and not by its driver. At 48 um the worst
# tree pin reads 50.2 ps (run 25). Wide wires on that net, from the tree
# stage or an ECO, routed it with more jogs and gave 69 to 73 ps.
set clock_buffer_distance 48

# Delay buffers
# Buffers of about this delay (ps) at SS go in one at a time at the root of
# the register tree and of lite_clk, up to this many.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_delay_step 25
set clock_delay_most 32

# Register clock
# lite_clk is delayed at its root to the mean arrival of clk at SS.
set clock_main clk
set clock_padded {lite_clk}

# Root beside the clk pin
# In shift mode the tester drives clk through a BUFx2, which gave 80 ps at
# SS over 74 um of port net to a root placed in the middle of its tree. The
# root is moved into the first rows by the pin, so that the strong root
# buffer drives the long wire instead.
set clock_root_rows 2

# Clock wires
# The platform estimates clock wires at about 51 ohm/um, while M5 has 19, so
# the trunks are routed on M5 and M6 and estimated as M5.
set clock_layer M5
set clock_layers M5-M6

# Macro clocks
# The macros want 50 ps of hold at every corner, and tree delays about halve
# from SS to FF. Their clock pins are therefore taken off the tree before it
# is built and given a tree of their own from the root, and the register
# tree is then delayed until the macros lead the registers that drive their
# inputs by at least these margins (ps).
set macro_clock_pin clk
set macro_root_buffer BUFx16f_ASAP7_75t_L
set macro_lead_slow 90
set macro_lead_fast 45

# Timing repair
# The flow's dont_use list bars every *xp* cell, the delay cells among them.
# They are freed for hold repair, so that one cell in a channel can stand in
# for a string of buffers. Hold is repaired to only 5 ps beyond the 8 ps of
# uncertainty, because every link of the scan chains is a hold path and a
# wider margin costs thousands of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 0
set hold_margin 5

# Scan enable tree
# The port gets its own buffer by the pin, and delay cells behind it until
# every scan flop and clock gate holds by this much (ps) at both corners in
# shift mode, up to this many cells. The margin covers what routing adds.
set scan_port_buffer BUFx4f_ASAP7_75t_L
set scan_delay_cell HB4xp67_ASAP7_75t_L
set scan_hold_margin 20
set scan_delay_most 8
