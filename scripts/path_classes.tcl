# Failing setup endpoints by unit and path class

source scripts/corner_views.tcl
source flow/checks.tcl
set db $::env(DB)
set report $::env(REPORT)
set corner slow

# Time the layout with its own parasitics, or estimated ones before routing
read_db $db
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
puts "path_classes: $db timed with $::env(SDC), WNS [format %.1f [worst_slack -max -scene $corner]] ps at $corner"

# Name the path class of a path end
# The first rule that matches decides, in this order.
proc path_class {start end} {
    set end_cell [expr {[$end is_top_level_port] ? "" : [get_name [$end instance]]}]
    if {[get_full_name $start] eq "rst_n" && [get_full_name $end] eq "s_axis_tready"} { return "rst_n to s_axis_tready" }
    if {![$end is_top_level_port] && [string match ICG* [[[$end instance] cell] name]]} {
        return "clock-gate enables"
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return "port paths" }
    foreach pin [list $start $end] {
        if {[get_property [$pin instance] is_macro]} { return "macro read and write" }
    }
    if {[get_name $end] in {SI SE}} { return "scan links" }
    if {[string match g_demapper* $end_cell]} { return "demapper chain" }
    if {[string match u_estimator.angle* $end_cell]} { return "arctangent and interpolation" }
    if {[regexp {^g_derotator\[\d+\]\.u_lane\.(phase1|slope1|offset1|theta2)} $end_cell]} {
        return "arctangent and interpolation"
    }
    if {[string match g_derotator* $end_cell]} { return "derotator and sine and cosine" }
    return "other logic"
}

# Name the unit of a pin from its top-level instance
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_name [$pin instance]]
    regsub {^\\} $name {} name
    regsub {\[\d+\]$} [lindex [split $name .] 0] {} unit
    return $unit
}

# Collect the failing endpoints, one path each
set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "path_classes: [llength $ends] endpoints fail at $corner"
set classes {}
set worst {}
foreach path_end $ends {
    set start [$path_end startpoint]
    set end [$path_end pin]
    set class [path_class $start $end]
    set key [list $class [unit_of $end]]
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr classes $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
    }
}

# Split the worst path of a class into its parts (ps)
# Cell delay is output minus input arrival, clock to output included, and
# wire is input minus the previous output. The launch clock is the late
# arrival at the launching register's clock pin, or for an input the
# arrival at the port, which holds the input delay.
proc path_parts {path_end} {
    set points [$path_end points]
    set cells 0.0
    set wires 0.0
    set start [$path_end startpoint]
    set last [[lindex $points 0] arrival]
    if {![$start is_top_level_port]} {
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[get_property $pin is_clock]} { set last [expr {[get_property $pin arrival_max_rise] * 1e-12}] }
        }
        set cells [expr {[[lindex $points 0] arrival] - $last}]
    }
    set launch $last
    set last [[lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set time [$point arrival]
        if {[[$point pin] is_driver]} {
            set cells [expr {$cells + $time - $last}]
        } else {
            set wires [expr {$wires + $time - $last}]
        }
        set last $time
    }
    set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
    lmap value [list $launch $cells $wires $capture [$path_end check_crpr] [$path_end margin] [$path_end slack]] {
        format %.1f [expr {$value * 1e12}]
    }
}

set stream [open $report w]
puts $stream "# failing setup endpoints at $corner, [llength $ends] in all"
puts $stream [format "%-32s %-14s %6s %9s" class unit count worst_ps]
foreach key [lsort [dict keys $classes]] {
    lassign $key class unit
    puts $stream [format "%-32s %-14s %6d %9.1f" $class $unit [dict get $classes $key] [lindex [dict get $worst $key] 0]]
}

# Read the worst path of each class with and without the derates
set class_worst {}
dict for {key found} $worst {
    set class [lindex $key 0]
    if {![dict exists $class_worst $class] || [lindex $found 0] < [lindex [dict get $class_worst $class] 0]} {
        dict set class_worst $class $found
    }
}
set parts {}
dict for {class found} $class_worst {
    lassign $found slack start end
    set path_end [lindex [find_timing_paths -from $start -to $end -path_delay max -scenes $corner] 0]
    set stages 0
    foreach point [lrange [$path_end points] 1 end] { if {[[$point pin] is_driver]} { incr stages } }
    dict set parts $class [concat [path_parts $path_end] $stages]
}
unset_timing_derate
foreach class [dict keys $parts] {
    lassign [dict get $class_worst $class] slack start end
    set path_end [lindex [find_timing_paths -from $start -to $end -path_delay max -scenes $corner] 0]
    dict lappend parts $class [format %.1f [expr {[$path_end slack] * 1e12}]]
}
puts $stream ""
puts $stream "# worst path of each class (ps): launch clock, cells, wire, capture clock, common path, setup, slack, stages, slack without derate"
dict for {class values} $parts {
    lassign [dict get $class_worst $class] slack start end
    puts $stream "$class: [get_full_name $start] -> [get_full_name $end]"
    puts $stream "  [join $values { }]"
}
close $stream
puts "path_classes: table in $report"
