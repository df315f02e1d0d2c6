# Placement stage

source flow/views.tcl
source flow/checks.tcl
set out $::env(OUT)

read_db $out/floorplan.odb
read_constraints $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Place, timing driven
global_placement -timing_driven -density $place_density

# Stitch scan chains by location, then let placement take in the new nets
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# Place the spare cells that the settings plan
if {[info exists spare_mix]} { source flow/spares.tcl }

# Buffer ports and repair slew and load, scan_en included
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -case_ports

# Move the flops left on the scan_en port net behind its first buffer
# Repair can leave the scan enables of a few flops on the port net itself.
# Where the settings ask, the port drives buffers alone.
set scan_port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_buffers {}
set scan_flops {}
foreach term [$scan_port_net getITerms] {
    if {![$term isInputSignal]} continue
    if {[regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} { lappend scan_buffers $term } else { lappend scan_flops $term }
}
if {[info exists scan_port_buffers_only] && $scan_port_buffers_only && [llength $scan_flops] && [llength $scan_buffers]} {
    set first [lindex [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $scan_buffers] 0]
    set buffer_net [[[$first getInst] findITerm Y] getNet]
    foreach term $scan_flops {
        $term disconnect
        $term connect $buffer_net
    }
    puts "place: [llength $scan_flops] scan enables moved from the scan_en port net behind [[$first getInst] getName]"
}

# Legalize without the channel blockages
# The legalizer takes a partial blockage as a full one and would empty the
# channels, so they serve global placement alone.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_stage place
check_stage place

write_db $out/place.odb
write_def $out/place.def
