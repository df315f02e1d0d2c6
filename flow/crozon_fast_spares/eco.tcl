# Crozon-CPR spare-cell base ECO fixes

source flow/crozon_fast/eco.tcl

# No clock buffer is resized
# The tree stage meets the clock-path slew limit on its own here (see
# clock.tcl).
unset eco_far_read_buffer
