# Spare cells

# Placed after global placement, where the settings give spare_mix. The
# regions are found from the frame-buffer macros: the south strip below
# them, and each channel between two columns. A region of width W and
# height H gets nx by ny groups at the middles of an even grid, so that
# the farthest point lies W/(2 nx) + H/(2 ny) from a group, and nx and ny
# are the smallest product within spare_reach less spare_margin, which
# leaves room for the group's own extent and the legalizer's moves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the column edges and the strip top from the frame-buffer macros
set columns {}
set strip_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $frame_macro_master} continue
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
}
set columns [lsort -real -index 0 -unique $columns]

# List the regions: the strip, then the channels west to east
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set regions [list strip [list $core_left $core_bottom $core_right [expr {$strip_top - $macro_halo}]]]
set names {A B C D E F}
set channel 0
set edge [lindex $columns 0 1]
foreach column [lrange $columns 1 end] {
    lassign $column left right
    if {$left - $edge > 2 * $macro_halo} {
        lappend regions [lindex $names $channel] [list [expr {$edge + $macro_halo}] $strip_top [expr {$left - $macro_halo}] $core_top]
        incr channel
    }
    set edge [expr {max($edge, $right)}]
}
if {$core_right - $edge > $macro_halo} {
    lappend regions [lindex $names $channel] [list [expr {$edge + $macro_halo}] $strip_top $core_right $core_top]
}

# Pick the smallest grid of groups for a region
proc spare_grid {width height reach} {
    set best {}
    for {set nx 1} {![llength $best] || $nx < [lindex $best 0] * [lindex $best 1]} {incr nx} {
        set left [expr {$reach - $width / (2.0 * $nx)}]
        if {$left <= 0} continue
        set ny [expr {int(ceil($height / (2.0 * $left)))}]
        if {![llength $best] || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
    }
    return $best
}

# Keep a group clear of the macros in its region
# A grid point on a macro or its halo moves to the nearest point outside it.
proc clear_of_macros {x y} {
    global block dbu macro_halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - $macro_halo - 1.0}]
        set right [expr {[$box xMax] / double($dbu) + $macro_halo + 1.0}]
        set bottom [expr {[$box yMin] / double($dbu) - $macro_halo - 1.0}]
        set top [expr {[$box yMax] / double($dbu) + $macro_halo + 1.0}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

# Make one group at a point
# The tie cell drives every input of the group. Gates are held from
# repair and resizing. The flop is left free, since a held flop stops the
# tree builder, and no repair reaches it with its clock tied.
proc spare_group {index x y} {
    global block dbu spare_prefix spare_tie spare_mix
    set name [format "%s_%02d" $spare_prefix $index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [lindex [lmap term [$tie getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] connect $tie_net
    set cells [list $tie]
    foreach {kind master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${kind}_${copy}]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND}} { $term connect $tie_net }
            }
            lappend cells $inst
        }
    }
    $tie_net setDoNotTouch 1

    # Stack the cells in four rows centred on the point for the legalizer
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set steps [expr {([llength $cells] + 3) / 4}]
    set offset 0
    foreach inst $cells {
        set row [expr {$offset % 4}]
        set step [expr {$offset / 4}]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round(($x + $step - $steps / 2.0) * $dbu - $width / 2.0 + 500)}] \
            [expr {round($y * $dbu) + ($row - 2) * $row_height}]
        $inst setPlacementStatus PLACED
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        incr offset
    }
    return [llength $cells]
}

# Lay the groups over the regions
set group 0
set spare_cells 0
foreach {region box} $regions {
    lassign $box left bottom right top
    lassign [spare_grid [expr {$right - $left}] [expr {$top - $bottom}] [expr {$spare_reach - $spare_margin}]] nx ny
    for {set row 0} {$row < $ny} {incr row} {
        for {set column 0} {$column < $nx} {incr column} {
            set x [expr {$left + ($column + 0.5) * ($right - $left) / $nx}]
            set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $ny}]
            lassign [clear_of_macros $x $y] x y
            incr spare_cells [spare_group $group $x $y]
            incr group
        }
    }
    puts [format "spares: region %s, %.1f by %.1f um, %d by %d groups" $region [expr {$right - $left}] \
        [expr {$top - $bottom}] $nx $ny]
}
global_connect
puts "spares: $group groups, $spare_cells cells"
