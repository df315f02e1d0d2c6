# Crozon-CPR floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by their masters, in the order of their names
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}
set frame_macros [macros_of $frame_macro_master]
if {[llength $frame_macros] != 10} {
    error "floorplan: expected 10 $frame_macro_master, found [llength $frame_macros]"
}
set strip_names {}
foreach {pattern orient} $strip_macros {
    set found [lsearch -all -inline -glob [macros_of $strip_macro_master] $pattern]
    if {[llength $found] != 1} { error "floorplan: expected one $strip_macro_master named $pattern, found [llength $found]" }
    lappend strip_names [lindex $found 0] $orient
}
set frame_master [[ord::get_db] findMaster $frame_macro_master]
set frame_width [expr {[$frame_master getWidth] / double($dbu)}]
set frame_height [expr {[$frame_master getHeight] / double($dbu)}]
set strip_master [[ord::get_db] findMaster $strip_macro_master]
set strip_width [expr {[$strip_master getWidth] / double($dbu)}]
set strip_height [expr {[$strip_master getHeight] / double($dbu)}]

# Size channel C from what columns and channels A and B leave
set channel_a [dict get $channel_widths A]
set channel_b [dict get $channel_widths B]
set channel_c [expr {$core_right - $core_left - 5 * $frame_width - $channel_a - $channel_b}]
puts "floorplan: channels A [format %.2f $channel_a], B [format %.2f $channel_b], C [format %.2f $channel_c] um"
# Rows under 14 um beside a macro lose their taps, so no channel may be that narrow.
foreach {name width halos} [list A $channel_a 2 B $channel_b 2 C $channel_c 1] {
    if {$width - $halos * $macro_halo < 14.0} {
        error "floorplan: rows in channel $name are [format %.2f [expr {$width - $halos * $macro_halo}]] um wide, under 14 um"
    }
}

# Place the frame buffer columns west to east, buffer 0 below buffer 1
set x $core_left
set gaps [list $channel_a 0 $channel_b 0 $channel_c]
for {set column 0} {$column < 5} {incr column} {
    for {set buffer 0} {$buffer < 2} {incr buffer} {
        set name [lindex $frame_macros [expr {5 * $buffer + $column}]]
        set y [expr {$core_top - (2 - $buffer) * $frame_height - (1 - $buffer) * $macro_stack_gap}]
        place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
            -orientation [lindex $column_orients $column] -exact
    }

    # Close the gap between the stacked macros to signal wires
    set gap_bottom [expr {$core_top - $frame_height - $macro_stack_gap}]
    set gap [list [format %.3f $x] [format %.3f $gap_bottom] [format %.3f [expr {$x + $frame_width}]] \
        [format %.3f [expr {$gap_bottom + $macro_stack_gap - $stack_gap_clearance}]]]
    foreach layer $stack_gap_layers {
        create_obstruction -region $gap -layer $layer
    }
    set x [expr {$x + $frame_width + [lindex $gaps $column]}]
}
puts "floorplan: stack gaps closed on [join $stack_gap_layers {, }]"
set strip_top [expr {$core_top - 2 * $frame_height - $macro_stack_gap}]
puts "floorplan: south strip [format %.2f [expr {$strip_top - $core_bottom}]] um high"

# Place the slot-sum and track macros back to back at the centre of the strip
# The gap below the columns keeps their top pins off the columns' obstructions.
set centre [expr {($core_left + $core_right) / 2.0}]
set y [expr {$strip_top - $macro_stack_gap - $strip_height}]
foreach {name orient} $strip_names x [list [expr {$centre - $strip_width}] $centre] {
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orient -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the channels to a lower density
# The blockages stop short of the row ends, where the end caps stand.
set inset [expr {$macro_halo + 0.54}]
set channel_bottom [expr {$strip_top + $inset}]
set stack_join [expr {$core_top - $frame_height - $macro_stack_gap / 2.0}]
set x [expr {$core_left + $frame_width}]
foreach name {A B C} width [list $channel_a $channel_b $channel_c] {
    set right [expr {min($x + $width - $inset, $core_right - 0.54)}]

    # Split the channel into bands, lower still at the corners
    # The band at the stack join can reach further (join_height).
    set bands [list $channel_bottom $channel_density $core_top]
    if {[dict exists $corner_density $name]} {
        set corner [dict get $corner_density $name]
        set join [expr {[info exists join_height] ? $join_height : $corner_height}]
        set bands [list $channel_bottom $corner [expr {$channel_bottom + $corner_height}] $channel_density \
            [expr {$stack_join - $join}] $corner [expr {$stack_join + $join}] $channel_density $core_top]
    }
    for {set i 0} {$i + 2 < [llength $bands]} {incr i 2} {
        lassign [lrange $bands $i [expr {$i + 2}]] bottom density top
        create_blockage -region [list [expr {$x + $inset}] $bottom $right $top] -max_density [expr {round(100 * $density)}]
    }
    set x [expr {$x + $width + 2 * $frame_width}]
}

# Hold the strip lower at the foot of the channels that the settings name
# Each entry gives a density and the height of the band below the channel,
# which reaches half a macro's width under the columns on either side.
if {[info exists foot_density]} {
    set x [expr {$core_left + $frame_width}]
    foreach name {A B C} width [list $channel_a $channel_b $channel_c] {
        if {[dict exists $foot_density $name]} {
            lassign [dict get $foot_density $name] density height
            set left [expr {max($x - $frame_width / 2.0, $core_left + 0.54)}]
            set right [expr {min($x + $width + $frame_width / 2.0, $core_right - 0.54)}]
            create_blockage -region [list $left [expr {$strip_top - $height}] $right $strip_top] \
                -max_density [expr {round(100 * $density)}]
        }
        set x [expr {$x + $width + 2 * $frame_width}]
    }
}

# Place the pins along the south edge from the pin order
source flow/$::env(BLOCK)/pin_order.tcl
set pin_count 0
foreach {group names} $pin_groups { incr pin_count [llength $names] }
set steps [expr {$pin_count - 1 + $pin_group_gap * ([dict size $pin_groups] - 1)}]
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_origin [expr {[lindex $track 0] / double($dbu)}]
set track_pitch [expr {([lindex $track 1] - [lindex $track 0]) / double($dbu)}]
set start [expr {($core_left + $core_right - $steps * $pin_pitch) / 2.0}]
set start [expr {$track_origin + round(($start - $track_origin) / $track_pitch) * $track_pitch}]
set step 0
foreach {group names} $pin_groups {
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -force_to_die_boundary \
            -location [list [format %.3f [expr {$start + $step * $pin_pitch}]] 0]
        incr step
    }
    incr step $pin_group_gap
}
puts "floorplan: $pin_count pins on $pin_layer at a [format %.3f $pin_pitch] um pitch"
