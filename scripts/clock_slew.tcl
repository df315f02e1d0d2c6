#!/usr/bin/env tclsh
# Clock tree slew at every corner and mode

source scripts/check_common.tcl

# Where the constraints set no slew limit on clock paths, the sign-off's
# clock-pin limit for ASAP7 at the typical corner (ps) applies.
set typical_limit 60

# Judge the measurements of scripts/clock_tree.tcl
run_check CLOCK_SLEW {
    if {![llength $argv]} { error "no result files given" }
    set checked 0
    set over {}
    foreach file $argv {
        if {![file isfile $file]} { error "no measurement $file" }
        set worst {}
        set pins {}
        set slews {}
        set ended 0
        set limit ""
        foreach line [split [string trim [read_file $file]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                error { error "[file tail $file]: [lindex $fields 1]" }
                mode { set mode [lindex $fields 1] }
                corner { set corner [lindex $fields 1] }
                parasitics { set parasitics [lindex $fields 1] }
                sdc_limit { set limit [lindex $fields 1] }
                slew {
                    lassign $fields - clock kind pin slew
                    if {![string is double -strict $slew]} { error "[file tail $file]: unread line: $line" }
                    dict incr pins $clock
                    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
                        dict set worst $clock [list $slew $kind $pin]
                    }
                    lappend slews $pin $slew
                }
                arrival {}
                end { set ended 1 }
                default { error "[file tail $file]: unread line: $line" }
            }
        }
        if {!$ended} { error "[file tail $file] is incomplete" }
        if {![dict size $pins]} { error "[file tail $file] holds no clock pin" }

        # The constraints' limit holds at every corner, the sign-off's at typical
        if {$limit ne "none"} {
            set applied $limit
        } elseif {$corner eq "TT"} {
            set applied $typical_limit
        } else {
            set applied ""
        }
        dict for {clock entry} $worst {
            lassign $entry slew kind pin
            puts [format "clock_slew: %-5s %s %-8s %6d pins, worst %6.1f ps at %s %s, limit %s (%s parasitics)" \
                $mode $corner $clock [dict get $pins $clock] $slew $kind $pin \
                [expr {$applied eq "" ? "none" : "$applied ps"}] $parasitics]
        }
        if {$applied ne ""} {
            incr checked
            foreach {pin slew} $slews {
                if {$slew > $applied} { lappend over "$pin [format %.1f $slew] ps in $mode at $corner" }
            }
        }
    }
    if {!$checked} { error "no corner has a slew limit" }
    if {[llength $over]} {
        foreach entry [lrange $over 0 9] { puts "clock_slew: over the limit: $entry" }
        fail "[llength $over] clock tree pins over their slew limit, such as [lindex $over 0]"
    }
    pass "every clock tree pin within its slew limit in [llength $argv] corners and modes"
}
