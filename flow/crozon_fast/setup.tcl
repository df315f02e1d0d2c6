# Crozon-CPR speed grade flow settings

source flow/crozon_low_power/setup.tcl

# Channel B corners
# The grade's placed layout routes without overflow at 35% (run 25).
set corner_density {B 0.35}

# Channel B at the stack join
# The grade's repairs add about 5,000 cells. With the derivative's bands
# the global route of the repaired layout ended one track over at
# (143.1, 140.2) um, 13 um below the stack join in channel B, so the band
# at the join reaches further. Widening the band at the foot as well moved
# the placed layout's overflow into the south strip below it.
set join_height 16.2

# Scan enable at placement
# In one placement of the grade, repair left the scan enables of four flops
# on the scan_en port net beside its first buffer, one load more than the
# floorplan check allows at the port (run 20). The port drives buffers
# alone.
set scan_port_buffers_only 1
