# Floorplan and scan check
# Usage: OUT=build/crozon $(PNR) scripts/check_floorplan.tcl
# PLACED and FLOORPLAN name other DEF files to check.

source $::env(SETTINGS)/setup.tcl
source $::env(SETTINGS)/pin_order.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set out $::env(OUT)
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$out/place.def"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$out/floorplan.def"}]

set passed 0
set failed 0
proc verdict {name ok text} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}
proc um {value} { format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight])}
}
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}
}

# Starting utilization, from the floorplan with its scan flops
puts "check_floorplan: reading $floorplan"
read_def $floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [box [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * double([lindex $core 3] - [lindex $core 1])}]
set macro_area 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $inst]}]
    } elseif {[is_logic $inst]} {
        set cell_total [expr {$cell_total + [cell_area $inst]}]
    }
}
set utilization [expr {100.0 * $cell_total / ($core_area - $macro_area)}]
verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] \
    "cells [format %.0f [expr {$cell_total / $dbu / $dbu}]] um2 fill [format %.1f $utilization]% of the core less the macros (54% +- 2)"
odb::dbChip_destroy [[ord::get_db] getChip]

# The placed design
puts "check_floorplan: reading $placed"
read_def $placed
set block [ord::get_db_block]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]

# Outline
set width [expr {[lindex $die 2] - [lindex $die 0]}]
set height [expr {[lindex $die 3] - [lindex $die 1]}]
verdict outline [expr {$width == $height && $width == round($die_size * $dbu)}] \
    "die [um $width] x [um $height] um, setting $die_size um"

set logic_total 0.0
foreach inst [$block getInsts] {
    if {[is_logic $inst]} { set logic_total [expr {$logic_total + [cell_area $inst]}] }
}
puts "check_floorplan: placed cells fill [format %.1f [expr {100.0 * $logic_total / ($core_area - $macro_area)}]]% of the core less the macros"

# Macros: orientation, grid, inside the core, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set bbox [box [$inst getBBox]]
    if {$orient ni {R0 MY}} { lappend bad "$name in $orient" }
    if {$x % $grid || $y % $grid} { lappend bad "$name off the manufacturing grid" }
    if {[lindex $bbox 0] < [lindex $core 0] || [lindex $bbox 1] < [lindex $core 1] ||
        [lindex $bbox 2] > [lindex $core 2] || [lindex $bbox 3] > [lindex $core 3]} { lappend bad "$name outside the core" }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name && [overlap $bbox [box [$other getBBox]]]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $bad]}] "[llength $macros] macros, R0 or MY, on grid, inside the core[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# Frame buffer columns face their channels
set columns {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $frame_macro_master} continue
    dict lappend columns [lindex [box [$inst getBBox]] 0] [$inst getOrient]
}
set found {}
foreach x [lsort -integer [dict keys $columns]] {
    set orients [lsort -unique [dict get $columns $x]]
    lappend found [expr {[llength $orients] == 1 ? $orients : "mixed"}]
}
verdict columns [expr {$found eq $column_orients}] "column orientations $found, planned $column_orients"

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set bbox [box [$inst getBBox]]
    foreach macro $macros {
        lassign [box [$macro getBBox]] x0 y0 x1 y1
        if {[overlap $bbox [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict halos [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro"

# Stack gaps: closed to signal wires on the macros' own layers
set frames [lmap inst $macros {expr {[[$inst getMaster] getName] eq $frame_macro_master ? [box [$inst getBBox]] : [continue]}}]
set gaps {}
foreach lower $frames {
    foreach upper $frames {
        if {[lindex $lower 0] == [lindex $upper 0] && [lindex $upper 1] > [lindex $lower 3]} {
            lappend gaps [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] \
                [expr {[lindex $upper 1] - round($stack_gap_clearance * $dbu)}]]
        }
    }
}
set bad {}
foreach gap $gaps {
    foreach layer $stack_gap_layers {
        set closed 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] ne $layer} continue
            if {[$shape xMin] <= [lindex $gap 0] && [$shape yMin] <= [lindex $gap 1] &&
                [$shape xMax] >= [lindex $gap 2] && [$shape yMax] >= [lindex $gap 3]} { set closed 1 }
        }
        if {!$closed} { lappend bad "gap at ([um [lindex $gap 0]], [um [lindex $gap 1]]) open on $layer" }
    }
}
if {[llength $gaps] != 5} { lappend bad "[llength $gaps] stack gaps, planned 5" }
verdict stack_gaps [expr {![llength $bad]}] \
    "[llength $gaps] gaps between stacked macros closed on [join $stack_gap_layers {, }][expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# Channel density stays near the placement limit
# The channels are the gaps between the frame buffer columns, and between
# the last column and the core edge, above the south strip.
set spans {}
set strip_top [lindex $core 3]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $frame_macro_master} continue
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    dict set spans $x0 $x1
    set strip_top [expr {min($strip_top, $y0)}]
}
set edges [list [lindex $core 0]]
foreach x0 [lsort -integer [dict keys $spans]] { lappend edges $x0 [dict get $spans $x0] }
lappend edges [lindex $core 2]
set channels {}
foreach {left right} $edges {
    if {$right - $left > 2 * $halo} { lappend channels [list [expr {$left + $halo}] [expr {$strip_top + $halo}] [expr {$right - $halo}] [lindex $core 3]] }
}
set densities {}
foreach region $channels {
    set area [expr {([lindex $region 2] - [lindex $region 0]) * double([lindex $region 3] - [lindex $region 1])}]
    set inside 0.0
    foreach inst [$block getInsts] {
        if {![is_logic $inst]} continue
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x >= [lindex $region 0] && $x < [lindex $region 2] && $y >= [lindex $region 1] && $y < [lindex $region 3]} {
            set inside [expr {$inside + [cell_area $inst]}]
        }
    }
    lappend densities [format %.0f [expr {100 * $inside / $area}]]
}
verdict channels [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$densities] <= 100 * $channel_density + 5}] \
    "[llength $channels] channels at [join $densities {, }]% (limit [format %.0f [expr {100 * $channel_density}]]%)"

# Spare cells: groups as the plan's mix, every site within reach of one
if {[info exists spare_mix]} {
    source scripts/spare_common.tcl
    set layout [spare_layout $block]
    lassign [spare_groups $block $spare_prefix] groups strays
    set bad {}
    foreach name $strays { lappend bad "$name belongs to no group" }
    set numbers [lsort -integer [lmap number [dict keys $groups] { scan $number %d }]]
    for {set number 0} {[llength $numbers] && $number <= [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} { lappend bad "group [format %02d $number] missing" }
    }
    set planned {}
    foreach {kind master count} $spare_mix { dict set planned $kind [list $master $count] }
    set points {}
    set region_groups {}
    foreach number [lsort [dict keys $groups]] {
        set group [dict get $groups $number]
        set name ${spare_prefix}_$number
        if {![dict exists $group tie]} {
            lappend bad "${name}_tie missing"
        } elseif {[[[dict get $group tie] getMaster] getName] ne $spare_tie} {
            lappend bad "${name}_tie is [[[dict get $group tie] getMaster] getName]"
        }
        set cells [expr {[dict exists $group cells] ? [dict get $group cells] : {}}]
        dict for {kind copies} $cells {
            foreach copy [dict keys $copies] {
                if {![dict exists $planned $kind] || $copy >= [lindex [dict get $planned $kind] 1]} { lappend bad "${name}_${kind}_$copy outside the mix" }
            }
        }
        dict for {kind plan} $planned {
            lassign $plan master count
            for {set copy 0} {$copy < $count} {incr copy} {
                if {![dict exists $cells $kind $copy]} {
                    lappend bad "${name}_${kind}_$copy missing"
                } elseif {[[[dict get $cells $kind $copy] getMaster] getName] ne $master} {
                    lappend bad "${name}_${kind}_$copy is [[[dict get $cells $kind $copy] getMaster] getName]"
                }
            }
        }
        set centre [spare_group_centre $block $group]
        lappend points {*}$centre
        dict incr region_groups [spare_region $layout {*}$centre]
    }

    # Measure each region's farthest site from a group
    set reach [expr {[llength $points] ? [spare_reach [spare_sites $block $layout 1.0] $points] : {}}]
    set spread {}
    foreach region [dict get $layout regions] {
        set count [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : 0}]
        if {![dict exists $reach $region]} {
            lappend bad "no group reaches $region"
            continue
        }
        lassign [dict get $reach $region] distance x y
        lappend spread "$region $count at [format %.1f $distance]"
        if {$distance > $spare_reach} { lappend bad "site ([format %.2f $x], [format %.2f $y]) in $region [format %.1f $distance] um from a group" }
    }
    if {[dict exists $region_groups other]} { lappend bad "[dict get $region_groups other] groups outside the regions" }
    verdict spares [expr {[dict size $groups] && ![llength $bad]}] \
        "[dict size $groups] groups of the plan's mix, groups and farthest site (um) by region [join $spread {, }], reach $spare_reach um[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"
}

# Pins: south edge, pin layer, in the committed order
set order [concat {*}[dict values $pin_groups]]
set bad {}
set last -1
foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend bad "$name missing"; continue }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend bad "$name has [llength $pins] pins"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$shape getTechLayer] getName] ne $pin_layer} { lappend bad "$name on [[$shape getTechLayer] getName]" }
    if {[$shape yMin] != [lindex $die 1]} { lappend bad "$name off the south edge" }
    if {[$shape xMin] <= $last} { lappend bad "$name out of order" }
    set last [$shape xMin]
}
set signals [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
set extra [expr {[llength $signals] - [llength $order]}]
if {$extra} { lappend bad "$extra ports outside the pin order" }
verdict pins [expr {![llength $bad]}] "[llength $order] signal pins on the south edge on $pin_layer in order[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# Layers: M8 and M9 carry power alone, signals stay on M1 to M7
set bad {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} { lappend bad "[$net getName] has special wires" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] in {M8 M9}} { lappend bad "pin [$bterm getName] on M8 or M9" }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
set top_signal [lindex [split $signal_layers -] end]
if {$top_signal ni {M1 M2 M3 M4 M5 M6 M7}} { lappend bad "the flow routes signals up to $top_signal" }
if {![dict exists $supply_layers M8] || ![dict exists $supply_layers M9]} { lappend bad "no straps on M8 and M9" }
verdict layers [expr {![llength $bad]}] "signals on $signal_layers, supply straps on [lsort [dict keys $supply_layers]][expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# Supply points lie on M9 straps of their net
set stream [open signoff/$::env(BLOCK).sources.toml]
set missing {}
set count 0
set net ""
while {[gets $stream line] >= 0} {
    if {[regexp {^(VDD|VSS) = \[} $line -> net]} continue
    if {![regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} continue
    incr count
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set hit 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            if {$px >= [$shape xMin] && $px <= [$shape xMax] && $py >= [$shape yMin] && $py <= [$shape yMax]} { set hit 1 }
        }
    }
    if {!$hit} { lappend missing "$net ($x, $y)" }
}
close $stream
verdict supply_points [expr {$count > 0 && ![llength $missing]}] "$count points, [llength $missing] off the M9 straps of their net[expr {[llength $missing] ? ": [join [lrange $missing 0 3] {, }]" : ""}]"

# Trace a clock pin back to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI"} { lappend found $term; continue }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[[$term getInst] getMaster] getName]]} {
                foreach output [[$term getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Scan chains: count, domains, balance, every scan flop stitched
set lengths {}
set bad {}
set stitched 0
set on_chain {}
dict for {domain chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set seen {}
        while 1 {
            set loads [scan_loads $net]
            set inputs [lmap term $loads {expr {[string match *dbITerm* $term] ? $term : [continue]}}]
            if {![llength $inputs]} {
                set ports [lmap term $loads {$term getName}]
                if {"scan_out\[$chain\]" ni $ports} { lappend bad "chain $chain ends at [expr {[llength $ports] ? $ports : "nothing"}]" }
                break
            }
            if {[llength $inputs] > 1} { lappend bad "chain $chain forks"; break }
            set inst [[lindex $inputs 0] getInst]
            if {[dict exists $seen $inst]} { lappend bad "chain $chain loops"; break }
            dict set seen $inst 1
            dict set on_chain [$inst getName] $chain
            incr length
            set port [clock_port [$inst findITerm CLK]]
            if {$port ne $domain} { lappend bad "chain $chain holds [$inst getName] of $port" }
            set net [[$inst findITerm QN] getNet]
        }
        dict lappend lengths $domain $length
        incr stitched $length
    }
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists spare_mix] && [string match ${spare_prefix}_* [$inst getName]] && [string match SDF* $master]} {
        incr spare_flops
        set name [$inst getName]
        if {[dict exists $on_chain $name]} { lappend bad "spare $name is on chain [dict get $on_chain $name]" }
        set tie_net [$block findNet [string range $name 0 [expr {[string length $spare_prefix] + 2}]]_low]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND} && ($tie_net eq "NULL" || [$term getNet] ne $tie_net)} {
                lappend bad "spare $name has [[$term getMTerm] getName] off its tie net"
            }
        }
        continue
    }
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFF* $master]} { lappend bad "[$inst getName] is no scan flop" }
}
if {$stitched != $flops} { lappend bad "$stitched of $flops scan flops on chains" }
set chain_count 0
dict for {domain counts} $lengths {
    incr chain_count [llength $counts]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} { lappend bad "$domain chains differ by $spread flops" }
    puts "check_floorplan: $domain chains of [lsort -integer -unique $counts] flops"
}
if {$chain_count != 16} { lappend bad "$chain_count chains" }
set spare_text [expr {[info exists spare_mix] ? ", $spare_flops spare flops held off the chains" : ""}]
verdict scan [expr {![llength $bad]}] "$chain_count chains over $flops flops$spare_text[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# scan_en reaches the flops through a buffer tree
# The port drives a few buffers, and no net of the tree more than 100 pins.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [llength [$port_net getITerms]]
set nets [list $port_net]
set widest 0
set buffers 0
set pins 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach term $loads {
        if {[regexp {^(BUF|INV|HB|CKINV)} [[[$term getInst] getMaster] getName]]} {
            incr buffers
            lappend nets [[[$term getInst] findITerm Y] getNet]
        } else {
            incr pins
        }
    }
}
verdict scan_enable [expr {$port_loads <= 4 && $widest <= 100 && $pins >= $flops}] \
    "scan_en reaches $pins pins through $buffers buffers, the port drives $port_loads, at most $widest loads a net"

# Global route of the placed design, with the routing stage's layers and
# shares, ends with no overflow
puts "check_floorplan: global route of $placed"
set report $out/check_congestion.rpt
file delete $report
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set start [clock seconds]
set status [catch {with_output_to_variable text [list global_route -verbose -congestion_report_file $report -allow_congestion]} message]
set seconds [expr {[clock seconds] - $start}]
set bad {}
set overflow ?
if {$status} {
    lappend bad "the global route stopped: [lindex [split $message \n] 0]"
} elseif {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> max_horizontal max_vertical overflow]} {
    lappend bad "no congestion table in the router's output"
} else {
    set places {}
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] \n] {
            regexp {violation type: (\w+) congestion} $line -> direction
            if {[regexp {bbox = (\(.*\)) on} $line -> area]} { lappend places "[string tolower $direction] at $area" }
        }
        close $stream
    }
    if {$overflow > 0} { lappend bad "[llength $places] gcell edges over: [join [lrange $places 0 4] {, }]" }
    if {($overflow > 0) != ([llength $places] > 0)} { lappend bad "the table gives $overflow tracks and $report [llength $places] edges" }
}
verdict route_overflow [expr {![llength $bad]}] \
    "global route overflow $overflow tracks in $seconds s, see $report[expr {[llength $bad] ? ": [join $bad {; }]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
