# Crozon-CPR speed grade clock tree

source flow/crozon_low_power/clock.tcl

# Feed-throughs
# rst_n gates s_axis_tready inside the block, with 400 ps outside on each
# side, so 79 ps of the 909 ps period are left for the path. The timer of
# the layout counts it from the late clock of the reference register at
# launch and the early one at capture, with no credit for the common path,
# and asks it for about 40 ps more hold than the sign-off does. In release
# 1.2 hold repair put a 59 ps delay cell at its output for that. Its cells
# stand as setup repair leaves them, and the route stage's setup floor
# leaves its output out, since the sign-off judges the path.
set feedthroughs {rst_n s_axis_tready}
