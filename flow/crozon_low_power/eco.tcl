# Crozon-CPR low-power derivative ECO fixes

source flow/crozon/eco.tcl
