# Crozon-CPR speed grade floorplan

source flow/crozon_low_power/floorplan.tcl
