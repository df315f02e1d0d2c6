# Crozon-CPR speed grade power grid

source flow/crozon_low_power/pdn.tcl
