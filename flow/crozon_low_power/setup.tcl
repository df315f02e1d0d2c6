# Crozon-CPR low-power derivative flow settings

source flow/crozon/setup.tcl

# Channel B corners
# At 40% the global route of the placed layout still ended a track over at
# the foot of column 4, where the read-data nets of macros 2 and 3 meet the
# read multiplexer. With the demapper of three candidates on the nearer ring
# 35% left one track over at the same place (run 25).
set corner_density {B 0.30}
