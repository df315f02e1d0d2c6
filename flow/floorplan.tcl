# Floorplan stage

source flow/views.tcl
source flow/checks.tcl
set out $::env(OUT)

read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_constraints $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# Outline and rows
set core_top [expr {$die_size - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin $core_top $core_top]
source $platform/openRoad/make_tracks.tcl

# Macros, rows, taps and pins
source $::env(SETTINGS)/floorplan.tcl

# Power grid
source $::env(SETTINGS)/pdn.tcl

# Scan flops
# The scan inputs stay open until the chains are stitched after placement,
# so the stage is checked before the swap.
check_stage floorplan
source flow/scan_swap.tcl

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
