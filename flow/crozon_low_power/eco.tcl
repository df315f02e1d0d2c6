# Crozon-CPR low-power derivative ECO fixes

source flow/crozon/eco.tcl

# Clock tree slew
# The router's extraction read this layout's worst tree pin at 59.3 ps at
# SS where the sign-off's read 60.8 ps, against the 60 ps limit (run 28).
# Tree nets whose loads read over this many ps in the stage's own
# extraction therefore get the strongest tree buffer.
set eco_clock_slew_limit 56
