# Metal-only ECO stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
source $::env(SETTINGS)/clock.tcl
set base $::env(BASE)
set out $::env(OUT)

read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the base on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocks metal_start
set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]

# Read the mapped patch: its gates, and the nets of each pin
proc read_patch {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set gates {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name connections]} continue
        if {$master in {module input output wire assign}} continue
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
            dict set pins $pin $net
        }
        dict set gates $name [list $master $pins]
    }
    return $gates
}
set gates [read_patch $::env(PATCH)]
source $::env(TABLE)
set table [dict create inputs $patch_inputs outputs $patch_outputs]
puts "metal_eco: [dict size $gates] patch gates, [dict size $patch_inputs] layout nets in, [dict size $patch_outputs] ends"

# Check that the patch uses only the spares' masters
set spare_masters [lmap {kind master count} $spare_mix { set master }]
dict for {name gate} $gates {
    if {[lindex $gate 0] ni $spare_masters} { error "metal_eco: patch gate $name is a [lindex $gate 0], which no spare is" }
}

# Find the free spares by their prefix: output open, inputs on the tie net
proc free_spares {} {
    global block spare_prefix spare_masters
    set free {}
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master ni $spare_masters} continue
        set open 1
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set open 0 }
            if {[$term isInputSignal] && ([$term getNet] eq "NULL" || ![string match ${spare_prefix}_*_low [[$term getNet] getName]])} {
                set open 0
            }
        }
        if {$open} { dict lappend free $master $inst }
    }
    return $free
}
set free [free_spares]
dict for {master insts} $free {
    puts "metal_eco: [llength $insts] free spares of $master"
}

# Nets of the layout for each patch input, the nearest to the ends where
# several carry the same function
set end_points {}
dict for {port end} [dict get $table outputs] {
    set inst [$block findInst [dict get $end instance]]
    if {$inst eq "NULL"} { error "metal_eco: no end [dict get $end instance] in the layout" }
    lappend end_points [[$inst findITerm [dict get $end pin]] getAvgXY]
}
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list 1 [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set end_centre [centre $end_points]
set port_nets {}
dict for {port names} [dict get $table inputs] {
    set best ""
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set point [[lindex [$net getBTerms] 0] getBBox]
            set distance [expr {abs(([$point xMin] + [$point xMax]) / 2 - [lindex $end_centre 1]) + abs([$point yMin] - [lindex $end_centre 2])}]
        } else {
            lassign [$driver getAvgXY] - x y
            set distance [expr {abs($x - [lindex $end_centre 1]) + abs($y - [lindex $end_centre 2])}]
        }
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "metal_eco: no layout net for patch input $port" }
    dict set port_nets $port [lindex $best 0]
}

# Points that each gate of the patch connects to in the layout
proc layout_points {name} {
    global gates port_nets table block
    set points {}
    foreach {pin net} [lindex [dict get $gates $name] 1] {
        if {[dict exists $port_nets $net]} {
            set driver [[dict get $port_nets $net] getFirstOutput]
            if {$driver ne "NULL"} { lappend points [$driver getAvgXY] }
        }
        if {[dict exists $table outputs $net]} {
            set end [dict get $table outputs $net]
            lappend points [[[$block findInst [dict get $end instance]] findITerm [dict get $end pin]] getAvgXY]
        }
    }
    return $points
}

# Pick for each gate the nearest free spare of its master
# A gate that meets only other patch gates takes the middle of the ends.
set chosen {}
dict for {name gate} $gates {
    set master [lindex $gate 0]
    set points [layout_points $name]
    set target [expr {[llength $points] ? [centre $points] : $end_centre}]
    set best ""
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $target 1]) + abs($y - [lindex $target 2])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq ""} { error "metal_eco: no free spare of $master is left for $name" }
    lassign $best inst distance
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    dict set chosen $name $inst
    puts [format "metal_eco: %s (%s) on %s, %.1f um from its layout pins" $name $master [$inst getName] [expr {$distance / double($dbu)}]]
}

# Note every net's pins, to find the nets to route again
proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    }
    return $nets
}
set nets_before [net_pins]
set cells_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }]

# Connect a pin to a net, holding the net and the cell again as they were
proc join_net {term net} {
    set inst [$term getInst]
    set held_net [$net isDoNotTouch]
    set held_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    if {[$term getNet] ne "NULL"} {
        set old [$term getNet]
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $held_old
    }
    $term connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
}

# Give each patch wire a net of the layout, then reconnect the spares
set patch_nets $port_nets
dict for {name gate} $gates {
    foreach {pin net} [lindex $gate 1] {
        if {[dict exists $patch_nets $net] || [dict exists $table outputs $net]} continue
        dict set patch_nets $net [odb::dbNet_create $block metal_eco_[string map {_ ""} $net]]
    }
}
dict for {port end} [dict get $table outputs] {
    dict set patch_nets $port [odb::dbNet_create $block metal_eco_$port]
}
dict for {name gate} $gates {
    set inst [dict get $chosen $name]
    foreach {pin net} [lindex $gate 1] {
        join_net [$inst findITerm $pin] [dict get $patch_nets $net]
    }
}

# Move each end onto the patch's output
dict for {port end} [dict get $table outputs] {
    set term [[$block findInst [dict get $end instance]] findITerm [dict get $end pin]]
    set old [$term getNet]
    join_net $term [dict get $patch_nets $port]
    puts "metal_eco: [dict get $end instance]/[dict get $end pin] moved from [$old getName] to the patch"
}

# Take the wires off every net whose pins changed
set nets_after [net_pins]
set touched {}
set length_before 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        incr length_before [$wire getLength]
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "metal_eco: [llength $touched] nets to route: [join $touched {, }]"

# Route the touched nets, with every cell where it stands
# The congestion report of an incremental session can keep an entry with
# nothing over capacity, so the overflow is read from the router's table.
global_route -start_incremental
with_output_to_variable text [list route_globally $out/metal_congestion.rpt -end_incremental]
puts -nonewline $text
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    error "metal_eco: no congestion table in the global router's output"
}
puts "metal_eco: global route overflow $overflow"
if {$overflow > 0} { error "metal_eco: global route overflows by $overflow tracks" }
detailed_route -output_drc $out/metal_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [route_violations $out/metal_drc.rpt]
puts "metal_eco: $violations violations after detailed routing"
if {$violations > 0} { error "metal_eco: $violations detailed routing violations, see $out/metal_drc.rpt" }

# No cell may have been added, removed, resized or moved
set cells_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }]
if {[lsort $cells_before] ne [lsort $cells_after]} { error "metal_eco: the cells of the base changed" }
puts "metal_eco: every cell of the base stands unchanged"

# Wire added on the touched nets
set length 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
}
puts [format "metal_eco: %.1f um of wire on the %d touched nets, %.1f um before, %.1f um added" [expr {$length / double($dbu)}] \
    [llength $touched] [expr {$length_before / double($dbu)}] [expr {($length - $length_before) / double($dbu)}]]

# Save the layout before extraction
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clocks eco
puts [format "metal_eco: setup WNS %.1f ps at slow before, %.1f after; hold WNS %.1f ps at fast before, %.1f after" \
    $setup_before [worst_slack -max -scene slow] $hold_before [worst_slack -min -scene fast]]
