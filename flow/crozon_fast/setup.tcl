# Crozon-CPR speed grade flow settings

source flow/crozon_low_power/setup.tcl

# Channel B corners
# The grade's repairs add about 5,000 cells. With the derivative's band the
# global route ended one track over at (143.1, 140.2) um, 13 um below the
# stack join in channel B, so the band reaches further from the join.
set corner_height 16.2
