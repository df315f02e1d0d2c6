# Crozon-CPR spare-cell base flow settings

source flow/crozon_fast/setup.tcl

# Foot of channel B
# With the demapper of three candidates on the nearer ring, the base's
# placed layout ended a track over just below the foot of column 4, where
# the read data of macro 3 leave its pins for the strip. A lower corner
# band in the channel (30%) pushed more cells into the strip and left two
# tracks over, a higher one (40%) one. The strip below the channel and half
# a column on either side is held to 50% for 6.48 um (run 25).
set foot_density {B {0.50 6.48}}

# Spare cells
# Groups of spare cells are placed over every standard-cell region at the
# placement stage, so that a late change can be made on the metal layers
# alone. The plan derives the figures below. Each group is one tie cell and
# these cells, by kind, master and count. The kit has no two-input mux, so
# an AO22 with the group's inverters stands in for one.
set spare_prefix spare
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
    inv   INVx2_ASAP7_75t_L    2
    nand2 NAND2x2_ASAP7_75t_L  2
    nor2  NOR2x2_ASAP7_75t_L   2
    aoi21 AOI21x1_ASAP7_75t_L  1
    oai21 OAI21x1_ASAP7_75t_L  1
    xor2  XOR2x2_ASAP7_75t_L   1
    xnor2 XNOR2x2_ASAP7_75t_L  1
    ao22  AO22x2_ASAP7_75t_L   1
    buf   BUFx8_ASAP7_75t_L    1
    flop  SDFHx1_ASAP7_75t_L   1
}

# Every standard-cell site has a group within this Manhattan distance (um).
# A spare put into a path adds about 0.9 ps per um of this distance at SS,
# going there and back, so 20 um keeps the wire within 20 ps.
set spare_reach 20.0

# The grid is laid for the reach less this margin (um). A group's 14 cells
# stand in four rows about 4 um wide, and legalizing moved group centres by
# up to 1.5 um, so with no margin the farthest site of the first placement
# lay 22.4 um from a group.
set spare_margin 3.0
