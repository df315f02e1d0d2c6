#!/usr/bin/env tclsh
# Clock skew and insertion delay per clock and corner

source scripts/check_common.tcl

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Report the arrivals that scripts/clock_tree.tcl measured, without derates
run_check SKEW_LATENCY {
    if {![llength $argv]} { error "no result files given" }
    set rows 0
    foreach file $argv {
        if {![file isfile $file]} { error "no measurement $file" }
        set registers {}
        set macros {}
        set ended 0
        foreach line [split [string trim [read_file $file]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                error { error "[file tail $file]: [lindex $fields 1]" }
                mode { set mode [lindex $fields 1] }
                corner { set corner [lindex $fields 1] }
                parasitics { set parasitics [lindex $fields 1] }
                arrival {
                    lassign $fields - clock kind pin late early
                    if {![string is double -strict $late] || ![string is double -strict $early]} {
                        error "[file tail $file]: unread line: $line"
                    }
                    if {$kind eq "macro"} {
                        dict lappend macros $clock $late
                    } else {
                        dict lappend registers $clock $late
                    }
                }
                sdc_limit - slew {}
                end { set ended 1 }
                default { error "[file tail $file]: unread line: $line" }
            }
        }
        if {!$ended} { error "[file tail $file] is incomplete" }
        if {![dict size $registers]} { error "[file tail $file] holds no register clock pin" }

        # Insertion at the registers, its spread and the macros' arrivals
        dict for {clock times} $registers {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set line [format "skew_latency: %-5s %s %-8s insertion %6.1f ps mean, %6.1f to %6.1f, skew %5.1f ps over %d registers (%s parasitics)" \
                $mode $corner $clock [mean $times] $low $high [expr {$high - $low}] [llength $times] $parasitics]
            if {[dict exists $macros $clock]} {
                set arrivals [dict get $macros $clock]
                append line [format "; macros %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
            }
            puts $line
            incr rows
        }
    }
    pass "$rows clocks and corners measured"
}
