# Crozon-CPR spare-cell base clock tree

source flow/crozon_fast/clock.tcl

# Long tree nets
# In release 1.3 the tree net from one buffer of the read gate of macro 5
# to the two buffers of its far group ran 84 um, one of the longest nets
# of the tree and without a routing rule, and gave those buffers 60.7 ps
# at SS in the extracted layout, against the 60 ps clock-path limit. The
# tree builder aims at the limit on the register pins alone. Every tree
# net that reaches further than the tree's buffer spacing therefore gets
# wires of twice the width and spacing.
set clock_wide_reach $clock_buffer_distance
