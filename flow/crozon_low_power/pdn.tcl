# Crozon-CPR low-power derivative power grid

source flow/crozon/pdn.tcl
