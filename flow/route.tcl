# Routing stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
source $::env(SETTINGS)/clock.tcl
set out $::env(OUT)

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_layer
set_thread_count $::env(THREADS)

# Keep routing capacity back for the detailed router
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally and read the overflow from the router's final table
# A full route after an incremental session can leave that session's
# congestion report behind, so the count is taken from the table.
proc route_overflow {report args} {
    with_output_to_variable text [list route_globally $report {*}$args]
    puts -nonewline $text
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
        error "route: no congestion table in the global router's output"
    }
    return $overflow
}

# Route globally and judge congestion
set overflow [route_overflow $out/route_congestion.rpt -allow_congestion]
puts "route: global route overflow $overflow"
estimate_parasitics -global_routing
report_clocks global_route

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set overflow [route_overflow $out/route_congestion.rpt -end_incremental]

# Route again in full where the update of the repaired nets left overflow
if {$overflow > 0} {
    puts "route: global route overflow $overflow after the incremental update"
    set overflow [route_overflow $out/route_congestion.rpt -allow_congestion]
}
estimate_parasitics -global_routing
report_stage repaired_route
report_clocks repaired_route
puts "route: global route overflow $overflow after repair"

# Stop short of detailed routing while the global route overflows or setup
# misses by more than this (ps) at the slow corner
set setup_floor -30
if {$overflow > 0} { error "route: global route overflows by $overflow tracks, see $out/route_congestion.rpt" }
set setup_wns [worst_slack -max -scene slow]
if {[info exists feedthroughs]} {
    set setup_wns [slack_without max slow [lmap {input output} $feedthroughs { set output }]]
}
if {$setup_wns < $setup_floor} { error "route: setup misses by [expr {-$setup_wns}] ps at the slow corner" }

# Fill the rows with decaps and fillers before detailed routing
# Cells added after routing can break spacing to the wires.
filler_placement [fill_masters $vt_flavors]
global_connect
check_placement

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [route_violations $out/route_drc.rpt]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $out/route_antenna.rpt

# Save the routed layout before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_clocks route
