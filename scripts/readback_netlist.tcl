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

    # Read the constraints as the block is timed
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    with_output_to_variable text { check_setup -unconstrained_endpoints }
    if {[string trim $text] ne ""} { fail "[file tail $sdc] leaves endpoints unconstrained: [lindex [split [string trim $text] \n] 0]" }

    # Time both sides
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} { fail "no timed path in $mode at $corner" }
    pass [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
        $corner $mode $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
}
