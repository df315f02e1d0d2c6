# Crozon-CPR clock tree

# Tree cells
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30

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
