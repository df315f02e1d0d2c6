# Crozon-CPR power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Read the bump lines
# The M8 and M9 straps follow the bump map: VDD straps a quarter pitch below
# or west of each bump line, VSS straps a quarter pitch above or east.
set bumps [open flow/$::env(BLOCK)/bumps.csv]
gets $bumps
gets $bumps first
close $bumps
lassign [split $first ,] name net bump_x bump_y
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
proc top_strap_offset {bump_line core_edge} {
    global top_strap_pitch top_strap_width
    set centre [expr {$bump_line - 0.25 * $top_strap_pitch}]
    set offset [expr {fmod($centre - $core_edge, $top_strap_pitch)}]
    return [format %.4f [expr {$offset < 0 ? $offset + $top_strap_pitch : $offset}]]
}
set m9_offset [top_strap_offset $bump_x [expr {[$core xMin] / double($dbu)}]]
set m8_offset [top_strap_offset $bump_y [expr {[$core yMin] / double($dbu)}]]

# Core grid
# Rails on M1 and M2, straps on M5 to M7 carry the current down from the
# M8 and M9 straps under the bumps.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5 -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $strap_spacing -pitch $top_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $strap_spacing -pitch $top_strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want V6 cuts 45 nm apart and V8 cuts wider apart than the
# default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# SRAM supply bars
# The core grid's M5 straps cross each macro's M4 supply bars.
define_pdn_grid -name sram -macro -cells [list $frame_macro_master $strip_macro_master] -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
