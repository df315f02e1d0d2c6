# Crozon-CPR functional ECO settings

# Name of the ECO's new cells and nets
set eco_name eco_bypass

# Registers whose next state the patch changes, by their RTL names, and the
# registers that it adds. The bypass patch adds the frame's copy of the bit
# and its place in the group pipeline, and changes the group bus phase and
# slope, which load zero in pass 5 of a bypassed frame. The equivalence of
# the ECO's netlist with the patched RTL shows that nothing else changed.
set eco_registers {
    u_control.frame_bypass
    u_control.stage_bypass
    u_control.group_phase
    u_control.group_slope
}

# Constants come from tie cells of their own
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}

# Timing is repaired only where the patched layout misses (ps). The released
# layout keeps a few ps of hold in this timer and more at sign-off, so a
# repair to the base flow's margin would rework paths that the patch never
# touched.
set eco_setup_margin 0
set eco_hold_margin 0

# Global route overflow, in tracks, that the patch's route may leave to
# detailed routing, whose violations then decide
set eco_overflow_most 2
