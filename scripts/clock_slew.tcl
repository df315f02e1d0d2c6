#!/usr/bin/env tclsh
# Clock tree slew at every corner and mode

source scripts/check_common.tcl

# Judge the measurements of scripts/clock_tree.tcl against the clock-path
# slew limits of the constraints
run_check CLOCK_SLEW {
    if {![llength $argv]} { error "no result files given" }
    set corners {}
    set over {}
    set pin_count 0
    foreach file $argv {
        if {![file isfile $file]} { error "no measurement $file" }
        set limits {}
        set worst {}
        set pins {}
        set slews {}
        set ended 0
        foreach line [split [string trim [read_file $file]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                error { error "[file tail $file]: [lindex $fields 1]" }
                mode { set mode [lindex $fields 1] }
                corner { set corner [lindex $fields 1] }
                parasitics { set parasitics [lindex $fields 1] }
                sdc_limit {
                    lassign $fields - clock limit
                    if {![string is double -strict $limit] || $limit <= 0} { error "[file tail $file]: unread line: $line" }
                    dict set limits $clock $limit
                }
                slew {
                    lassign $fields - clock kind pin slew
                    if {![string is double -strict $slew]} { error "[file tail $file]: unread line: $line" }
                    dict incr pins $clock
                    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
                        dict set worst $clock [list $slew $kind $pin]
                    }
                    lappend slews $clock $kind $pin $slew
                }
                arrival {}
                end { set ended 1 }
                default { error "[file tail $file]: unread line: $line" }
            }
        }
        if {!$ended} { error "[file tail $file] is incomplete" }
        if {![dict size $pins]} { error "[file tail $file] holds no clock pin" }
        dict lappend corners $mode $corner

        # Every clock needs its own limit from the constraints
        dict for {clock entry} $worst {
            if {![dict exists $limits $clock]} { error "no clock-path slew limit for $clock in $mode" }
            lassign $entry slew kind pin
            set limit [dict get $limits $clock]
            puts [format "clock_slew: %-5s %s %-8s %6d pins, worst %6.1f ps at %s %s, limit %s ps (%s parasitics)" \
                $mode $corner $clock [dict get $pins $clock] $slew $kind $pin $limit $parasitics]
        }
        foreach {clock kind pin slew} $slews {
            incr pin_count
            if {$slew > [dict get $limits $clock]} { lappend over "$kind $pin [format %.1f $slew] ps in $mode at $corner" }
        }
    }

    # Every mode is measured at every corner
    dict for {mode measured} $corners {
        foreach corner {SS TT FF} {
            if {$corner ni $measured} { error "$mode is not measured at $corner" }
        }
    }

    if {[llength $over]} {
        foreach entry [lrange $over 0 9] { puts "clock_slew: over the limit: $entry" }
        fail "[llength $over] clock tree pins over their slew limit, such as [lindex $over 0]"
    }
    pass "$pin_count clock tree pins within their slew limit in [llength $argv] corners and modes"
}
