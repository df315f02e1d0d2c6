# Crozon-CPR spare-cell base power grid

source flow/crozon_fast/pdn.tcl
