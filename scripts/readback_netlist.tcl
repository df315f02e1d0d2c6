# Read-back of the netlist with its parasitics and constraints

source $::env(SETTINGS)/setup.tcl
source flow/checks.tcl
source scripts/check_common.tcl
source scripts/readback_common.tcl

run_check READBACK_NETLIST {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set netlist [input_file NETLIST]
    set spef [input_file SPEF]
    set sdc [input_file SDC]

    read_corner $corner
    read_verilog $netlist
    link_design $::env(BLOCK)
    puts "readback_netlist: linked $netlist at $corner"

    # Read the parasitics and find the drivers they leave out
    # A driver whose output is left open has no wire and no entry.
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set open 0
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins [timer_name $name]]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
            incr open
        } else {
            lappend missing $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { fail "no annotation report" }
    if {$unannotated != $open + [llength $missing]} { fail "the annotation report lists $unannotated drivers, of which [expr {$open + [llength $missing]}] were read" }
    if {[llength $missing]} { fail "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 2]" }
    puts "readback_netlist: read $spef, $open open outputs without parasitics"

    # Read the constraints as an integrator would
    # The view must time without the sign-off's procedures, and it names no
    # reference register.
    if {[regexp -line {^\s*(source\s|[^#\s].*(at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff)).*$} [read_file $sdc] line]} {
        fail "[file tail $sdc] needs the sign-off's procedures: [string trim $line]"
    }
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    with_output_to_variable text { check_setup -unconstrained_endpoints }
    if {[string trim $text] ne ""} { fail "[file tail $sdc] leaves endpoints unconstrained: [lindex [split [string trim $text] \n] 0]" }

    # Time both sides
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} { fail "no timed path in $mode at $corner" }
    puts [format "readback_netlist: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
        $corner $mode $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

    # Find the worst port path on each side
    write_port_slacks [output_file PORT_SLACKS]
    set worst {}
    set timed {setup 0 hold 0}
    set negative {setup 0 hold 0}
    foreach line [split [string trim [read_file $::env(PORT_SLACKS)]] \n] {
        lassign $line name port_setup port_hold
        foreach side {setup hold} slack [list $port_setup $port_hold] {
            if {![finite $slack]} continue
            dict incr timed $side
            if {$slack < 0} { dict incr negative $side }
            if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} { dict set worst $side [list $slack $name] }
        }
    }
    foreach side {setup hold} {
        if {![dict get $timed $side]} { fail "no port path is timed for $side in $mode at $corner" }
    }
    set summary {}
    foreach side {setup hold} delay {max min} {
        lassign [dict get $worst $side] slack name
        set path [lindex [find_timing_paths -through [get_ports [timer_name $name]] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} { fail "no $side path through $name" }
        lappend summary [format "%s %.1f ps from %s to %s" $side [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set summary "$corner $mode: worst port paths [join $summary {, }]; [dict get $timed setup] ports timed for setup, [dict get $timed hold] for hold"
    puts "readback_netlist: $summary"

    # Judge the port paths
    if {[dict get $negative setup] || [dict get $negative hold]} {
        fail "[dict get $negative setup] ports with negative setup slack and [dict get $negative hold] with negative hold slack, $summary"
    }
    pass $summary
}
