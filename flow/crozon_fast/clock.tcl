# Crozon-CPR speed grade clock tree

source flow/crozon_low_power/clock.tcl

# Macro leads
# The leads of 90 ps at SS and 45 ps at FF cover the macros' 50 ps input
# hold, which does not change with the period, so they stand. They come out
# of the setup of the macro inputs, which at 909 ps keeps +97.8 ps at SS on
# the worst address input, while the read path gains them and keeps
# +109.5 ps (run 20). The tree itself is release 1.2's: after synthesis for
# the grade's clock every path between lane gates met with it.

# Feed-throughs
# rst_n gates s_axis_tready inside the block, with 400 ps outside on each
# side, so 79 ps of the 909 ps period are left for the path. The timer of
# the layout counts it from the late clock of the reference register at
# launch and the early one at capture, with no credit for the common path,
# and asks it for about 40 ps more hold than the sign-off does. In release
# 1.2 hold repair put a 59 ps delay cell at its output for that. Its cells
# stand as setup repair leaves them, and the route stage's setup floor
# and the ECO stage leave its output out, since the sign-off judges the
# path. The AXI4-Lite readies, gated by lite_rst_n, are kept the same way:
# hold repair made a delay cell of their output buffers too, and on
# s_axil_awready the fast Liberty model then read hold 2.6 ps off the
# block's own timing.
set feedthroughs {
    rst_n s_axis_tready
    lite_rst_n s_axil_awready
    lite_rst_n s_axil_wready
    lite_rst_n s_axil_arready
}
