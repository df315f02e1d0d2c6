# Spare-cell regions, groups and reach

# Find the regions from the frame-buffer macros
# The strip lies below the columns, and a channel between two columns or
# between the last column and the core edge, as at the placement stage. A
# channel named in corner_density has two bands of its own: join_height
# (or corner_height) on each side of the stack join, and corner_height
# above the strip.
proc spare_layout {block} {
    global frame_macro_master macro_halo corner_density corner_height join_height
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set columns {}
    set bottoms {}
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $frame_macro_master} continue
        set box [$inst getBBox]
        lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        lappend bottoms [expr {[$box yMin] / double($dbu)}]
        lappend tops [expr {[$box yMax] / double($dbu)}]
    }
    if {![llength $columns]} { error "no $frame_macro_master macros in the design" }
    set columns [lsort -real -index 0 -unique $columns]
    set strip_top [tcl::mathfunc::min {*}$bottoms]

    # Stack join, midway between the lower macros' tops and the upper macros' bottoms
    set lower_top [tcl::mathfunc::min {*}$tops]
    set upper_bottom [tcl::mathfunc::max {*}$bottoms]
    set stack_join [expr {($lower_top + $upper_bottom) / 2.0}]

    # Name the channels west to east
    set channels {}
    set names {A B C D E F}
    set edge [lindex $columns 0 1]
    foreach column [lrange $columns 1 end] {
        lassign $column left right
        if {$left - $edge > 2 * $macro_halo} {
            dict set channels [lindex $names [dict size $channels]] [list $edge $left]
        }
        set edge [expr {max($edge, $right)}]
    }
    if {$core_right - $edge > $macro_halo} {
        dict set channels [lindex $names [dict size $channels]] [list $edge $core_right]
    }

    # Bands of the channels held to a lower density
    set join [expr {[info exists join_height] ? $join_height : $corner_height}]
    set bands {}
    dict for {name span} $channels {
        if {[dict exists $corner_density $name]} {
            dict set bands $name [list [expr {$strip_top + $corner_height}] \
                [expr {$stack_join - $join}] [expr {$stack_join + $join}]]
        }
    }

    # List the regions in report order
    set regions strip
    dict for {name span} $channels {
        lappend regions $name
        if {[dict exists $bands $name]} { lappend regions ${name}_join ${name}_foot }
    }
    dict create strip_top $strip_top stack_join $stack_join channels $channels bands $bands regions $regions
}

# Tell the region of a point in um
proc spare_region {layout x y} {
    if {$y < [dict get $layout strip_top]} { return strip }
    dict for {name span} [dict get $layout channels] {
        lassign $span left right
        if {$x < $left || $x > $right} continue
        if {[dict exists $layout bands $name]} {
            lassign [dict get $layout bands $name] foot_top join_bottom join_top
            if {$y < $foot_top} { return ${name}_foot }
            if {$y >= $join_bottom && $y <= $join_top} { return ${name}_join }
        }
        return $name
    }
    return other
}

# List the standard-cell sites to measure from
# Each row is sampled at its site centres about every step um, and at its
# last site. The list holds region, x and y (um) of every sample.
proc spare_sites {block layout step} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set sites {}
    foreach row [$block getRows] {
        set site [$row getSite]
        if {[$site getClass] ne "CORE"} continue
        lassign [$row getOrigin] x0 y0
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        set stride [expr {max(1, int(ceil($step * $dbu / $spacing)))}]
        set y [expr {($y0 + [$site getHeight] / 2.0) / $dbu}]
        set samples {}
        for {set i 0} {$i < $count} {incr i $stride} { lappend samples $i }
        if {[lindex $samples end] != $count - 1} { lappend samples [expr {$count - 1}] }
        foreach i $samples {
            set x [expr {($x0 + ($i + 0.5) * $spacing) / $dbu}]
            lappend sites [spare_region $layout $x $y] $x $y
        }
    }
    return $sites
}

# Collect the spare cells by name
# A group holds its tie cell and its cells by kind and copy. Names under
# the prefix that fit no group are listed as strays.
proc spare_groups {block prefix} {
    set groups {}
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${prefix}_* $name]} continue
        if {![regexp {^(\d\d)_(.+)$} [string range $name [string length ${prefix}_] end] -> number rest]} {
            lappend strays $name
        } elseif {$rest eq "tie"} {
            dict set groups $number tie $inst
        } elseif {[regexp {^(.+)_(\d+)$} $rest -> kind copy]} {
            dict set groups $number cells $kind $copy $inst
        } else {
            lappend strays $name
        }
    }
    list $groups $strays
}

# Centre of a group, from the bounding box of its cells (um)
proc spare_group_centre {block group} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set insts {}
    if {[dict exists $group tie]} { lappend insts [dict get $group tie] }
    if {[dict exists $group cells]} {
        dict for {kind copies} [dict get $group cells] { lappend insts {*}[dict values $copies] }
    }
    set boxes [lmap inst $insts { $inst getBBox }]
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]
}

# Measure the farthest site from its nearest point
# Points are x y pairs in um. The result gives, for each region and for
# all, the largest Manhattan distance and the site where it is found.
proc spare_reach {sites points} {
    set worst {}
    foreach {region x y} $sites {
        set nearest Inf
        foreach {px py} $points {
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        foreach key [list $region all] {
            if {![dict exists $worst $key] || $nearest > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $nearest $x $y]
            }
        }
    }
    return $worst
}

# Tell the signal inputs and outputs of an instance
proc signal_terms {inst direction} {
    lmap term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne $direction} continue
        set term
    }
}
