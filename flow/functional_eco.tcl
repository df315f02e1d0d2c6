# Functional ECO stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
source $::env(SETTINGS)/clock.tcl
source $::env(SETTINGS)/functional_eco.tcl
set base $::env(BASE)
set out $::env(OUT)
interp recursionlimit {} 20000

read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set db [ord::get_db]

# Time the released layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocks eco_start

# Read a flat synthesized netlist
# Returns a dict of instances (master and pins, one net per pin bit) and a
# dict of the driver (instance and pin) of each net.
proc read_netlist {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set cells {}
    set drivers {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name connections]} continue
        if {$master in {module input output inout wire assign}} continue
        set name [string trimleft $name \\]
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
            if {[string index $net 0] eq "\{"} {
                set bits [lreverse [split [string map {" " ""} [string trim $net "{} "]] ,]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    dict set pins "$pin\[$bit\]" [string trimleft [lindex $bits $bit] \\]
                }
            } elseif {$net ne ""} {
                dict set pins $pin [string trimleft $net \\]
            }
        }
        dict set cells $name [list $master $pins]
    }
    dict for {name cell} $cells {
        lassign $cell master pins
        dict for {pin net} $pins {
            if {[output_pin $master $pin]} { dict set drivers $net [list $name $pin] }
        }
    }
    list $cells $drivers
}

# Tell outputs from inputs by the library's pin directions
proc output_pin {master pin} {
    global db pin_directions
    set key $master/[regsub {\[\d+\]$} $pin ""]
    if {![info exists pin_directions($key)]} {
        set mterm [[$db findMaster $master] findMTerm [regsub {\[\d+\]$} $pin ""]]
        if {$mterm eq "NULL"} {
            set mterm [[$db findMaster $master] findMTerm $pin]
        }
        if {$mterm eq "NULL"} { error "functional_eco: $master has no pin $pin" }
        set pin_directions($key) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return $pin_directions($key)
}

# Registers, clock gates and macros end a cone
proc cone_end {master} {
    expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
        || [[[ord::get_db] findMaster $master] isBlock]}
}

# Give each net a number for its structure: the same number means the same
# gates over the same registers, ports and macro pins. Buffers are seen
# through, and drive strengths and threshold flavors are left out.
proc structure {netlist net} {
    global structure_ids structure_of
    if {[info exists structure_of($netlist,$net)]} { return $structure_of($netlist,$net) }
    upvar #0 $netlist design
    lassign $design cells drivers
    if {[string match "1'b*" $net]} {
        set key "const $net"
    } elseif {![dict exists $drivers $net]} {
        set key "port $net"
    } else {
        lassign [dict get $drivers $net] name pin
        lassign [dict get $cells $name] master pins
        if {[cone_end $master]} {
            set key "end $name $pin"
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            return [set structure_of($netlist,$net) [structure $netlist [dict get $pins A]]]
        } else {
            set key [list [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master ""] $pin]
            foreach input [lsort [dict keys $pins]] {
                if {[output_pin $master $input]} continue
                lappend key $input [structure $netlist [dict get $pins $input]]
            }
        }
    }
    if {![info exists structure_ids($key)]} { set structure_ids($key) [array size structure_ids] }
    set structure_of($netlist,$net) $structure_ids($key)
}

# Read both netlists
set released [read_netlist $base/synth.v]
set patched [read_netlist $::env(NETLIST)]
lassign $patched patched_cells patched_drivers
puts "functional_eco: [dict size [lindex $released 0]] cells released, [dict size $patched_cells] patched"

# Number every net of the released netlist, and index them by number
set released_net {}
dict for {net driver} [lindex $released 1] {
    set id [structure released $net]
    if {![dict exists $released_net $id]} { dict set released_net $id $net }
}

# Find the changed and the new registers
proc register_name {name} {
    regsub {(\[\d+\])?\$\w+$} $name ""
}
set changed {}
set new_registers {}
dict for {name cell} $patched_cells {
    set master [lindex $cell 0]
    if {![string match DFF* $master]} continue
    set listed [expr {[register_name $name] in $eco_registers}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {!$listed} { error "functional_eco: new register $name is not in eco_registers" }
        lappend new_registers $name
    }
    if {$listed} { lappend changed $name }
}
foreach register $eco_registers {
    if {![llength [lsearch -all -inline [lmap name $changed { register_name $name }] $register]]} {
        error "functional_eco: eco_registers names $register, which the patched netlist lacks"
    }
}
puts "functional_eco: [llength $changed] changed registers, [llength $new_registers] of them new"

# Nets of the layout that stand for a patched net
# A register, macro or port is taken by name. A gate's net is reused where
# the released netlist has a net of the same structure that the layout
# still drives from the same gate; otherwise the gate is copied.
set layout_net {}
set copied {}
set eco_index 0
proc new_net {} {
    global block eco_index eco_name
    odb::dbNet_create $block ${eco_name}_net_[incr eco_index]
}

proc layout_net_of {net} {
    global layout_net
    if {![dict exists $layout_net $net]} { dict set layout_net $net [find_layout_net $net] }
    dict get $layout_net $net
}

proc find_layout_net {net} {
    global block released released_net patched_cells patched_drivers copied
    if {[string match "1'b*" $net]} { return [tie_net [string index $net end]] }
    if {![dict exists $patched_drivers $net]} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} { error "functional_eco: $net has no driver and is no port" }
        return [port_net $bterm]
    }
    lassign [dict get $patched_drivers $net] name pin
    lassign [dict get $patched_cells $name] master pins
    if {[cone_end $master]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "functional_eco: $name is not in the layout" }
        set term [$inst findITerm $pin]
        if {[$term getNet] eq "NULL"} { $term connect [new_net] }
        return [$term getNet]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
        return [layout_net_of [dict get $pins A]]
    }
    set id [structure patched $net]
    if {[dict exists $released_net $id]} {
        set layout [$block findNet [dict get $released_net $id]]
        if {$layout ne "NULL" && [layout_structure $layout] == $id} {
            return $layout
        }
    }
    return [copy_gate $name $pin]
}

# Give a net of the layout its structure number, as structure does
# The layout's repair may have rewired a gate that kept its name, so a net
# of the released netlist is reused only where the layout still builds the
# same structure.
proc layout_structure {net} {
    global structure_ids layout_structure_of
    set name [$net getName]
    if {[info exists layout_structure_of($name)]} { return $layout_structure_of($name) }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set key [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "open $name"}]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[cone_end $master]} {
            set key "end [string map {\\ {}} [$inst getName]] $pin"
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            return [set layout_structure_of($name) [layout_structure [[$inst findITerm A] getNet]]]
        } else {
            set key [list [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master ""] $pin]
            foreach term [lsort -command compare_pins [$inst getITerms]] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                lappend key [[$term getMTerm] getName] [layout_structure [$term getNet]]
            }
        }
    }
    if {![info exists structure_ids($key)]} { set structure_ids($key) [array size structure_ids] }
    set layout_structure_of($name) $structure_ids($key)
}

proc compare_pins {a b} {
    string compare [[$a getMTerm] getName] [[$b getMTerm] getName]
}

# Take an input port's net behind its port buffer
proc port_net {bterm} {
    set net [$bterm getNet]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Drive a constant from a tie cell of its own
proc tie_net {value} {
    global block db eco_name eco_index tie_cells
    set master [lindex $tie_cells [expr {$value ? 0 : 1}]]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_name}_tie_[incr eco_index]]
    set net [new_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

# Copy a gate of the patched netlist, and its inputs' cones as far as needed
proc copy_gate {name pin} {
    global block db patched_cells eco_name eco_index copied
    lassign [dict get $patched_cells $name] master pins
    if {![dict exists $copied $name]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_name}_[incr eco_index]]
        dict set copied $name $inst
        dict for {term net} $pins {
            if {[output_pin $master $term]} {
                [$inst findITerm $term] connect [new_net]
            }
        }
        dict for {term net} $pins {
            if {![output_pin $master $term]} {
                [$inst findITerm $term] connect [layout_net_of $net]
            }
        }
    }
    [[dict get $copied $name] findITerm $pin] getNet
}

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

# List the gates that drive nothing
proc driving_nothing {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {[cone_end [$master getName]]} continue
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach term $outputs {
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {!$used} { lappend dead $inst }
    }
    return $dead
}
# Note the gates that drive nothing before the patch
set idle_before [lmap inst [driving_nothing] { $inst getName }]
puts "functional_eco: [llength $idle_before] gates drive nothing in the released layout"

# Add the new registers as scan flops, swapped as the base flow swaps them
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach name $new_registers {
    set master [lindex [dict get $patched_cells $name] 0]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
        error "functional_eco: $master ($name) has no scan twin"
    }
    odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] [string map {[ \\[ ] \\]} $name]
}

# Connect the changed registers' data inputs to their new cones
foreach name $changed {
    lassign [dict get $patched_cells $name] master pins
    set inst [$block findInst $name]
    dict for {pin net} $pins {
        if {$pin ni {D}} continue
        set term [$inst findITerm $pin]
        set target [layout_net_of $net]
        if {[$term getNet] ne $target} {
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect $target
        }
    }
}
foreach name $new_registers {
    set pins [lindex [dict get $patched_cells $name] 1]
    set inst [$block findInst $name]
    if {[dict exists $pins QN]} {
        [$inst findITerm QN] connect [layout_net_of [dict get $pins QN]]
    }
}
puts "functional_eco: [dict size $copied] gates copied, [llength $new_registers] registers added"

# Remove the gates that drive nothing now
set removed {}
while {[llength [set dead [lmap inst [driving_nothing] { expr {[$inst getName] in $idle_before ? [continue] : $inst} }]]]} {
    foreach inst $dead {
        set nets [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]} }]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
    }
}
puts "functional_eco: [llength $removed] dead gates removed"
set stream [open $out/eco_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# Place each new cell at the centre of the drivers of its inputs and the
# loads of its outputs, as far as they are placed
# A cell whose nets reach only new cells waits for them, for a few rounds.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$term isOutputSignal]} {
            set others [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        } else {
            set others [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set centre [pin_centre $inst]
        if {![llength $centre]} { lappend waiting $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "functional_eco: [llength $unplaced] new cells have no placed neighbour" }

# Connect a pin to a net that the layout holds, such as a clock or scan
# enable leaf, and hold the net again
proc join_held_net {term net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
}

# Find the scan input or scan output that a net reaches through buffers,
# delay cells and inverters
proc scan_next {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found $bterm }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $term
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
                set output [[[$term getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    if {[llength $found] != 1} { error "functional_eco: [$net getName] reaches [llength $found] scan inputs or outputs" }
    return [lindex $found 0]
}

# Trace the scan chains from their inputs
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set flops {}
        set next [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {[string match *dbITerm* $next]} {
            lappend flops [$next getInst]
            set next [scan_next [[[$next getInst] findITerm QN] getNet]]
        }
        dict set chains $chain $flops
    }
    return $chains
}

# Tell whether a load of a scan flop's output leads to the next scan input
proc scan_path {term} {
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI"} { return 1 }
    if {$pin ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$term getInst] getMaster] getName]]} { return 0 }
    set net [[[$term getInst] findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [scan_path $load]} { return 1 }
    }
    return 0
}

# Clock of a register, by the net that the patched netlist gives its clock pin
proc clock_class {name} {
    global patched_cells
    set name [string map {\\ {}} $name]
    if {![dict exists $patched_cells $name]} { return "" }
    dict get [lindex [dict get $patched_cells $name] 1] CLK
}

# Tell whether a load on a scan path serves the scan path alone
proc scan_only {term} {
    if {[[$term getMTerm] getName] eq "SI"} { return 1 }
    set net [[[$term getInst] findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} { return 0 }
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_path $load]} { return 0 }
    }
    return 1
}

# Find the released flop of a clock nearest to a cell
proc nearest_flop {inst clock} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach flop [[ord::get_db_block] getInsts] {
        if {$flop eq $inst || ![string match SDF* [[$flop getMaster] getName]]} continue
        if {[[$flop findITerm CLK] getNet] eq "NULL"} continue
        if {[clock_class [$flop getName]] ne $clock} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "functional_eco: no released flop shares the clock of [$inst getName]" }
    return $best
}

# Stitch each new register into a shortest chain of its clock domain, right
# after the chain's nearest flop of the same clock. Clock it, and take its
# scan enable, from the leaves of the nearest flop of the same clock on any
# chain, since a balanced chain can lie far off. The new flop takes over the part of the scan path that
# serves scan alone, delay cells included, so both scan links keep the
# released skew. A hold buffer whose output also reaches a data input stays
# in front of the new flop, since moving it would change that function.
set chains [trace_chains]
foreach name $new_registers {
    set inst [$block findInst $name]
    set clock [clock_class $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    dict for {domain members} $scan_chains {
        set lengths [lmap chain $members { llength [dict get $chains $chain] }]
        set shortest [tcl::mathfunc::min {*}$lengths]
        foreach chain $members length $lengths {
            if {$length != $shortest} continue
            foreach flop [lrange [dict get $chains $chain] 0 end-1] {
                if {[clock_class [$flop getName]] ne $clock} continue
                lassign [$flop getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} {
                    set best [list $chain $flop]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} { error "functional_eco: no chain takes $name" }
    lassign $best chain flop

    set neighbour [nearest_flop $inst $clock]
    join_held_net [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
    join_held_net [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    while 1 {
        set path [lmap term [$output getITerms] { expr {[$term isInputSignal] && [scan_path $term] ? $term : [continue]} }]
        if {[llength $path] != 1} { error "functional_eco: [$output getName] has [llength $path] scan paths" }
        set term [lindex $path 0]
        if {[scan_only $term]} break
        set output [[[$term getInst] findITerm Y] getNet]
    }
    $term disconnect
    join_held_net $term [[$inst findITerm QN] getNet]
    join_held_net [$inst findITerm SI] $output
    dict set chains $chain [linsert [dict get $chains $chain] [expr {[lsearch [dict get $chains $chain] $flop] + 1}] $inst]
    puts "functional_eco: $name stitched into chain $chain after [$flop getName] at [$output getName], clocked beside [$neighbour getName]"
}
foreach chain [dict keys $chains] {
    lappend chain_lengths [llength [dict get $chains $chain]]
}
puts "functional_eco: chain lengths $chain_lengths"
global_connect

# Legalize the new and resized cells alone
proc legalize_new {} {
    global cells_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
        if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Route again every net whose pins changed or whose cells moved since STATE,
# and stop on overflow or on a routing violation
proc route_changes {state round} {
    global block out signal_layers vt_flavors eco_overflow_most
    lassign $state cells_before nets_before
    lassign [layout_state] cells_after nets_after
    set moved {}
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} { dict set moved $name 1 }
    }
    set touched {}
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
        }
        if {!$changed} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend touched $name
    }
    puts "functional_eco: round $round, [dict size $moved] cells new, resized or moved, [llength $touched] nets to route again"

    # A few tracks of overflow in one gcell are left to detailed routing,
    # which judges them by its violations below. On the base with wide
    # clock wires the patch's route overflowed by one track in a gcell that
    # detailed routing could fill to 73%.
    set overflow [route_globally $out/eco_congestion.rpt -end_incremental]
    puts "functional_eco: round $round, global route overflow $overflow"
    if {$overflow > $eco_overflow_most} {
        error "functional_eco: global route overflows by $overflow tracks, see $out/eco_congestion.rpt"
    }

    filler_placement [fill_masters $vt_flavors]
    global_connect
    check_placement
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set violations [route_violations $out/eco_drc.rpt]
    puts "functional_eco: round $round, $violations violations after detailed routing"
    if {$violations > 0} { error "functional_eco: $violations detailed routing violations, see $out/eco_drc.rpt" }
    return $touched
}

# Put a delay cell in front of each register pin that misses hold at the
# fast corner. Hold repair over the whole layout put 626 buffers on paths
# that the patch never touched to mend one input of the patch by 0.7 ps.
# Output ports are left out, since the sign-off judges their paths.
proc mend_hold {} {
    global eco_hold_margin eco_name hold_cells
    set mended 0
    foreach end [find_timing_paths -path_delay min -scene fast -slack_max $eco_hold_margin \
                     -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold
        puts [format "functional_eco: delay cell in front of %s, hold %.1f ps" $name [get_property $end slack]]
        incr mended
    }
    if {$mended == 0} { error "functional_eco: hold misses only at ports, which no delay cell here mends" }
}

# Repair slew, load and fanout on the patch's nets alone
# A copied gate drives its net without the buffers that synthesis put
# behind it, and a stitched scan link can cross the block, so either can
# miss the slew limit. Every released cell, and every net whose pins the
# patch left as they were, is held while the repair runs.
proc repair_patch {state} {
    lassign $state cells_before nets_before
    lassign [layout_state] cells_after nets_after
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || ![dict exists $cells_before [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set count [llength [[ord::get_db_block] getInsts]]
    estimate_parasitics -placement
    repair_design
    foreach object $held { $object setDoNotTouch 0 }
    puts "functional_eco: slew repair of the patch added [expr {[llength [[ord::get_db_block] getInsts]] - $count}] cells"
}

# Place and route the patch
legalize_new
repair_patch [list $cells_before $nets_before]
legalize_new
set rerouted [route_changes [list $cells_before $nets_before] 1]
write_db $out/eco_patched.odb

# Time the patched layout on extracted wires, and repair it where it misses
# Only new and resized cells move, and only their nets are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocks eco_patched
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
puts "functional_eco: patched layout, setup WNS [format %.1f $setup] ps at slow, hold WNS [format %.1f $hold] ps at fast"
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    set state [layout_state]
    remove_fillers
    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    if {$hold < $eco_hold_margin} {
        mend_hold
    }
    legalize_new
    set rerouted [lsort -unique [concat $rerouted [route_changes $state 2]]]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    puts "functional_eco: repaired layout, setup WNS [format %.1f $setup] ps at slow, hold WNS [format %.1f $hold] ps at fast"

    # Add delay cells until hold holds, a round at a time
    for {set round 3} {$hold < $eco_hold_margin && $setup >= $eco_setup_margin && $round <= 6} {incr round} {
        set state [layout_state]
        remove_fillers
        global_route -start_incremental
        mend_hold
        legalize_new
        set rerouted [lsort -unique [concat $rerouted [route_changes $state $round]]]
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        set setup [worst_slack -max -scene slow]
        set hold [worst_slack -min -scene fast]
        puts "functional_eco: round $round, setup WNS [format %.1f $setup] ps at slow, hold WNS [format %.1f $hold] ps at fast"
    }
    if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} { error "functional_eco: the repair left a miss" }
}
set antennas [check_antennas -report_file $out/eco_antenna.rpt]
puts "functional_eco: $antennas antenna violations"

# Count the patch against the released layout
lassign [layout_state] cells_after nets_after
set added 0
set resized 0
set moved {}
dict for {name cell} $cells_after {
    if {[string match *FILLER* [lindex $cell 0]] || [string match DECAP* [lindex $cell 0]]} continue
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        incr resized
    } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $cell 1 end]} {
        lappend moved $name
    }
}
puts "functional_eco: $added cells added, [llength $removed] removed, $resized resized, [llength $moved] moved, [llength $rerouted] nets routed again"
foreach name $moved { puts "functional_eco: moved $name" }

# Save the layout before extraction
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the extracted wires
report_stage eco
report_clocks eco
