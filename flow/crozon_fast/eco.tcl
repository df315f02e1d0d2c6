# Crozon-CPR speed grade ECO fixes

source flow/crozon_low_power/eco.tcl
