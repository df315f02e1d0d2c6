# Crozon-CPR low-power derivative clock tree

source flow/crozon/clock.tcl

# Register-group gates
# Placement left some frame-buffer read gates 60 to 90 um from their 240
# registers, and the tree builder delayed every other branch by about
# 100 ps to match their subtrees. Gates further than this from the middle
# of their registers are moved there before the tree is built (um).
set clock_gate_reach 20

# Tree cell spacing
# Tree cells stand at most this far apart (um). At 50 um the subtree of one
# frame-buffer read gate, whose registers lie in two groups, reached 60.1 ps
# at SS in the extracted layout.
set clock_buffer_distance 45
