# Crozon-CPR low-power derivative floorplan

source flow/crozon/floorplan.tcl

# Find the clock gate that drives a macro's clock pin alone
# Returns the gate and the macro's clock pin, or nothing for a macro that
# shares its clock net.
proc own_clock_gate {macro} {
    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        if {![get_property [sta::db_to_sta_pin $term] is_clock]} continue
        set net [$term getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { return {} }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK"} {
                return [list [$driver getInst] $term]
            }
        }
        return {}
    }
    return {}
}

# Note the cells that the rows already hold, row by row
proc row_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $cells
}

# Find the free site nearest a point
# Rows are searched from the nearest outwards. Returns the location, the
# row's orientation and the distance (dbu).
proc nearest_site {master point_x point_y cells} {
    set width [$master getWidth]
    set height [$master getHeight]
    set rows [lmap row [[ord::get_db_block] getRows] {
        list [expr {abs([[$row getBBox] yMin] + $height / 2.0 - $point_y)}] $row
    }]
    set best {}
    foreach entry [lsort -real -index 0 $rows] {
        lassign $entry rise row
        if {[llength $best] && $rise >= [lindex $best 3]} break
        set box [$row getBBox]
        set y [$box yMin]
        set pitch [[$row getSite] getWidth]
        set first [$box xMin]
        set last [expr {$first + (([$box xMax] - $first - $width) / $pitch) * $pitch}]
        if {$last < $first} continue
        set taken [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
        set start [expr {$first + round(($point_x - $width / 2.0 - $first) / $pitch) * $pitch}]
        set start [expr {min(max($start, $first), $last)}]

        # Step out from the nearest site on both sides until one is free
        for {set offset 0} {$start - $offset * $pitch >= $first || $start + $offset * $pitch <= $last} {incr offset} {
            set x {}
            foreach candidate [list [expr {$start - $offset * $pitch}] [expr {$start + $offset * $pitch}]] {
                if {$candidate < $first || $candidate > $last} continue
                set free 1
                foreach span $taken {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} { set free 0 }
                }
                if {$free} { set x $candidate; break }
            }
            if {$x eq ""} continue
            set distance [expr {abs($x + $width / 2.0 - $point_x) + $rise}]
            if {![llength $best] || $distance < [lindex $best 3]} { set best [list $x $y [$row getOrient] $distance] }
            break
        }
    }
    return $best
}

# Give each macro's own clock gate the strongest gate cell
# The wrapper's ICGx2 drives the 25 fF of an SRAM clock pin with a 145 ps
# edge at SS, against the 60 ps limit on clock paths. ICGx8DC gives about
# 40 ps there, and about 50 ps less delay.
set macro_gate_master ICGx8DC_ASAP7_75t_L

# Place each macro's own clock gate beside the macro's clock pin
# The gate's output then drives a few microns of wire, and the macro tree
# reaches the gate where it reached the macro pin before. The gate is fixed
# there, so that placement and the repairs leave it.
set cells [row_cells]
set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set found [own_clock_gate $macro]
    if {![llength $found]} { error "floorplan: no clock gate of its own drives [$macro getName]" }
    lassign $found gate term
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
    lassign [$term getAvgXY] valid pin_x pin_y
    set site [nearest_site [$gate getMaster] $pin_x $pin_y $cells]
    if {![llength $site]} { error "floorplan: no free site for [$gate getName]" }
    lassign $site x y orient distance
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    dict lappend cells $y [list $x [expr {$x + [[$gate getMaster] getWidth]}]]
    puts [format "floorplan: %s placed %.2f um from the clock pin of %s" [$gate getName] [expr {$distance / double($dbu)}] \
        [$macro getName]]
    incr placed
}
puts "floorplan: $placed macro clock gates beside their macros"
