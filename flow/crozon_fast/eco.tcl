# Crozon-CPR speed grade ECO fixes

source flow/crozon_low_power/eco.tcl

# Slew margin
# On the first routed layout of the grade the sign-off's timer read two
# data pins at 215 and 216 ps at SS, over the 200 ps limit, where the
# layout's own timer found none. Slew is repaired to this share (%) under
# the limit on the extracted layout.
set eco_slew_margin 10

# Clock buffer on a long branch
# The registers of the read gate of macro 5 lie in two groups 65 um apart,
# and the tree buffer that drives the far group's two buffers over that
# wire gave them 60.7 ps at SS in the project's clock-slew check, against
# the 60 ps limit (run 20). Its SLVT twin one size up gives 57.7 ps. The
# ECO stage finds the buffer in the gate's subtree.
set eco_far_read_buffer {5 BUFx24_ASAP7_75t_SL}
