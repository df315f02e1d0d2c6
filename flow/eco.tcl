# ECO stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
source $::env(SETTINGS)/clock.tcl
source $::env(SETTINGS)/eco.tcl
set out $::env(OUT)

read_db $out/route.odb
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocks eco_start

# Note each cell's master and place, and the pins of each net
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    }
    list $cells $nets
}
lassign [layout_state] cells_before nets_before

# Open the layout for edits
remove_fillers
global_route -start_incremental

# Give the strongest tree buffer to each clock net that reads too slow
# Where the settings give eco_clock_slew_limit (ps), every tree net with a
# load over it on the extracted wires gets the first of the tree buffers as
# its driver. The swap comes ahead of the repairs, so that they time the
# new tree.
if {[info exists eco_clock_slew_limit]} {
    set strongest [lindex $clock_buffers 0]
    set resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [get_pins "[escape [[$term getInst] getName]]/[[$term getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= $eco_clock_slew_limit} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $strongest || $master ni $clock_buffers} {
            error "eco: [$net getName] reads [format %.1f $worst] ps at its loads, and its driver [$inst getName] is a $master"
        }
        $inst swapMaster [[ord::get_db] findMaster $strongest]
        puts [format "eco: %s drives %s, whose loads read %.1f ps; now a %s" [$inst getName] [$net getName] $worst $strongest]
        incr resized
    }
    puts "eco: $resized clock tree drivers resized for slew over $eco_clock_slew_limit ps"
}

# Apply the fixes
# Slew is repaired first where the settings keep a margin under the limits.
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
}
# The feed-throughs that the settings name are left out of the decision.
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {[info exists feedthroughs]} {
    set outputs [lmap {input output} $feedthroughs { set output }]
    set setup_wns [slack_without max {slow fast} $outputs]
    set hold_wns [slack_without min {slow fast} $outputs]
}
if {$eco_repair_setup && $setup_wns < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
if {$eco_repair_hold && $hold_wns < 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
set index 0
foreach {pin cell} $eco_delay_cells {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name eco_delay_$index -net_name eco_delay_$index
    incr index
}
# Resize the tree buffer that drives the far group of a read gate's
# registers, where the settings name the gate's macro and the new master.
# It is the buffer of that gate's subtree that stands furthest from the
# middle of its loads.
if {[info exists eco_far_read_buffer]} {
    lassign $eco_far_read_buffer macro master
    set gate [$block findInst "u_buffer.g_read\[$macro\].u_read_gate.u_cell"]
    if {$gate eq "NULL"} { error "eco: no read gate of macro $macro" }
    set nets [list [[$gate findITerm GCLK] getNet]]
    set far {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set sum_x 0.0
        set sum_y 0.0
        foreach term $loads {
            lassign [$term getAvgXY] - x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set load [$term getInst]
            if {[string match BUF* [[$load getMaster] getName]]} { lappend nets [[$load findITerm Y] getNet] }
        }
        set driver [[$net getFirstOutput] getInst]
        if {$driver eq $gate || ![llength $loads]} continue
        lassign [[$driver findITerm Y] getAvgXY] - x y
        set reach [expr {hypot($sum_x / [llength $loads] - $x, $sum_y / [llength $loads] - $y)}]
        if {![llength $far] || $reach > [lindex $far 1]} { set far [list $driver $reach] }
    }
    if {![llength $far]} { error "eco: the read gate of macro $macro drives no tree buffer" }
    lassign $far driver reach
    puts [format "eco: %s drives the far group of the read gate of macro %d, %.1f um off" [$driver getName] $macro \
        [expr {$reach / [$block getDbUnitsPerMicron]}]]
    lappend eco_resizes [$driver getName] $master
}
foreach {name master} $eco_resizes {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
    if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins changed or moved
lassign [layout_state] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set moved $name 1 }
}
set changed 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [lindex $pin 0]]} { set touched 1 }
    }
    if {!$touched} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: [dict size $moved] cells new, resized or moved, $changed nets to route again"
set overflow [route_globally $out/eco_congestion.rpt -end_incremental]
puts "eco: global route overflow $overflow"

# Fill the rows again and route the changed nets
filler_placement [fill_masters $vt_flavors]
global_connect
check_placement
if {$changed} {
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    puts "eco: [route_violations $out/eco_drc.rpt] violations after detailed routing"
}

# Save the layout before extraction
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clocks eco
