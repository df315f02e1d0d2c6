# Scan chain table

source flow/views.tcl
source scripts/check_common.tcl

run_check SCAN_CHAINS {
    set db [input_file DB]
    read_db $db
    set block [ord::get_db_block]
    puts "scan_chains: reading $db"

    # Follow a net through buffers and inverters to the scan inputs and outputs
    # It returns pairs of an endpoint and the number of inversions on the way.
    proc scan_loads {net} {
        set found {}
        set queue [list $net 0]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net inverted]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                    lappend found $bterm $inverted
                }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set pin [[$term getMTerm] getName]
                set master [[[$term getInst] getMaster] getName]
                if {$pin eq "SI"} {
                    lappend found $term $inverted
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [[$term getInst] findITerm Y]
                    if {[$output getNet] eq "NULL"} continue
                    lappend queue [$output getNet] [expr {$inverted + [regexp {^(INV|CKINV)} $master]}]
                }
            }
        }
        return $found
    }

    # Trace each chain from its scan input to its scan output
    set table {}
    set problems {}
    set stitched 0
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] is not connected"
            continue
        }
        set net [$port getNet]
        set length 0
        set inversions 0
        set ended 0
        set seen {}
        while {!$ended} {
            set loads [scan_loads $net]
            if {[llength $loads] != 2} {
                set names [lmap {term inverted} $loads { expr {[string match *dbBTerm* $term] ? [$term getName] : [[$term getInst] getName]} }]
                lappend problems "chain $chain after $length flops reaches [expr {[llength $names] ? [join $names {, }] : "no scan input or output"}]"
                break
            }
            lassign $loads term inverted
            incr inversions $inverted
            if {[string match *dbBTerm* $term]} {
                if {[$term getName] ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at [$term getName]" }
                set ended 1
                break
            }
            set inst [$term getInst]
            if {[dict exists $seen $inst]} {
                lappend problems "chain $chain loops at [$inst getName]"
                break
            }
            dict set seen $inst 1
            dict set on_chain [$inst getName] $chain
            incr length
            if {[[$inst findITerm QN] getNet] eq "NULL"} {
                lappend problems "chain $chain stops at [$inst getName], whose QN is open"
                break
            }
            set net [[$inst findITerm QN] getNet]

            # The scan flops of the kit have only QN, so each one inverts.
            incr inversions
        }
        if {$ended} {
            lappend table [list $chain $length $inversions]
            incr stitched $length
            puts "scan_chains: chain $chain, $length flops, $inversions inversions"
        }
    }

    # Every scan flop is on a chain
    # Spare flops, where the settings plan spares, stay off the chains with
    # every input on the tie net of their group.
    set flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![info exists spare_mix] || ![string match ${spare_prefix}_* $name]} {
            incr flops
            continue
        }
        incr spare_flops
        if {[dict exists $on_chain $name]} { lappend problems "spare $name is on chain [dict get $on_chain $name]" }
        set tie_net [$block findNet [string range $name 0 [expr {[string length $spare_prefix] + 2}]]_low]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND} && ($tie_net eq "NULL" || [$term getNet] ne $tie_net)} {
                lappend problems "spare $name has [[$term getMTerm] getName] off its tie net"
            }
        }
    }
    if {$flops == 0} { lappend problems "the database holds no scan flop" }
    if {$stitched != $flops} { lappend problems "$stitched of $flops scan flops on the chains" }

    # Write the table: chain, flops, inversions
    set stream [open [output_file CHAINS] w]
    foreach entry $table { puts $stream [join $entry " "] }
    close $stream

    if {[llength $problems]} {
        fail "[llength $problems] problems: [join [lrange $problems 0 3] {; }]"
    }
    if {[info exists spare_mix]} {
        pass "[llength $table] chains over $flops scan flops, $spare_flops spare flops held off the chains"
    }
    pass "[llength $table] chains over $flops scan flops"
}
