# Crozon-CPR spare-cell base floorplan

source flow/crozon_fast/floorplan.tcl
