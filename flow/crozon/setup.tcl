# Crozon-CPR flow settings

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set vt_flavors {L SL}

# Views of the slow corner, LVT then SLVT, with the SRAMs last
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_128x64.lef]
set slow_libs {}
foreach tag {LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
}
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_128x64.lib]

# Cells the layout must not add
set dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Outline
# The standard cells fill 54% of the core less the macro footprints. From
# the synthesis at LANES = 5 (93,062 cells, 16,936 flip-flops):
#   macros       10 x 33.25 x 84 + 2 x 16.72 x 21.6          = 28,652 um2
#   cells        13,146 um2, and 16,936 x 0.073 um2 for scan  = 14,380 um2
#   core         28,652 + 14,380 / 0.54                       = 55,282 um2, 235.1 um a side
# The core keeps 2.16 um (8 rows, 45 M4 tracks) from the die edge, which puts
# the rows, the M4 tracks and the SRAM pins on one grid, and the die is
# rounded up to a multiple of 2.16 um: 239.76 um, a core of 235.44 um.
set core_margin 2.16
set die_size 239.76

# Frame buffer columns
# Five columns of two 256x256 macros, from west to east. Columns 1 and 2,
# and 3 and 4, face each other across channels A and B; column 5 faces
# channel C at the east edge. Back-to-back columns abut. R0 puts the pins
# on the west edge, MY on the east edge. Channels A and B serve four macros
# each and take three eighths of the 69.2 um that the columns leave; C, with
# two macros, takes the rest.
set column_orients {MY R0 MY R0 MY}
set channel_widths {A 25.92 B 25.92}

# Word w of buffer b lies in macro w mod 5, so column m holds macro m of
# both buffers, buffer 0 below buffer 1, and every pass reads all columns.
set frame_macro_master fakeram7_256x256

# South strip
# The slot-sum and track macros stand back to back at the centre of the
# strip, top edges against the frame buffer columns, pins facing outwards
# to the phase detector (west) and track estimator (east).
set strip_macro_master fakeram7_128x64
set strip_macros {*.slot_sums.* R0 *.track.* MY}

# Rows keep this far from the macros.
set macro_halo 1.08

# Stacked macros stand apart by this much, because the lowest read-data pin
# lies 0.048 um above a macro's bottom edge and would touch the obstruction
# of the macro below. Six M4 tracks keep the pins on the track grid. The
# halos cover the gap, so it holds no rows.
set macro_stack_gap 0.288

# The gap is obstructed on the layers that the macros themselves obstruct,
# because the global router otherwise runs wires through it from channel to
# channel and overflows where it opens onto channel B. The obstruction is
# wide metal, so it stops this far below the upper macro, which leaves the
# 0.072 um wide-metal spacing to the wire on its lowest read-data pin.
set stack_gap_layers {M2 M3 M4}
set stack_gap_clearance 0.024

# Channels are held to this density in placement, so that the SRAM hold
# repair finds room beside the pins.
set channel_density 0.60

# Channel B is held lower for this height on each side of the stack join and
# above the south strip. The pins of its four macros meet there, and at 60%
# the global route still ended a track over near those corners.
set corner_density {B 0.40}
set corner_height 10.8

# Pins
set pin_layer M3
set pin_pitch 0.468
set pin_group_gap 4

# Power grid
# The static drop at peak load is held to 16.8 mV: 8 mV in M9 and M8, 4 mV
# in M7 to M5, and 4.8 mV in the vias, M4 and the rails.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.448
set m7_pitch 10.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bumps and top straps
# Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions, each on a pad of half the pitch. M8 and M9 straps repeat
# every eighth of the bump pitch, so that four straps of each net pass under
# every pad.
set bump_pitch 50.0
set bump_pad 25.0
set top_strap_width 2.0
set top_strap_pitch 6.25

# Placement
set place_density 0.62

# Routing
# Signals stay on M2 to M7, and M8 and M9 carry the supply alone.
set signal_layers M2-M7

# Global routing keeps these shares of each layer back for the detailed
# router. Over the macros only M5 to M7 are free, so every horizontal wire
# that crosses a column of macros takes M6, which keeps its whole capacity.
# With the transition limits and the clock tree built to them, a tenth or
# more held back left one track over at a few gcells of channel B in three
# placements out of three, while the detailed router ended every layout with
# no violation and three quarters of the tracks free. The pin layer M2 gives
# up most. The routing stage and the floorplan check use the same shares.
set route_adjustments {M2 0.15 M3 0.05 M4 0.05 M5 0.05 M6 0.0 M7 0.05}

# Scan
# Chains 0 to 14 take the clk registers and chain 15 the lite_clk ones, as
# the constraints of both modes assume.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}}
set scan_buffer BUFx2_ASAP7_75t_L
