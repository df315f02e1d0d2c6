# Crozon-CPR speed grade ECO fixes

source flow/crozon_low_power/eco.tcl

# Slew margin
# On the first routed layout of the grade the sign-off's timer read two
# data pins at 215 and 216 ps at SS, over the 200 ps limit, where the
# layout's own timer found none. Slew is repaired to this share (%) under
# the limit on the extracted layout.
set eco_slew_margin 10
