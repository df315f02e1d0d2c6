# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set input ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} { set input $term }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops into clock domains
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no scan chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
}

# Connect a port's net, creating it where synthesis left the port unconnected
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Free a scan output port from the constant that synthesis tied to it
# The tie cell and its buffers go where they drive nothing else.
proc free_scan_out {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [port_net $name]
    if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $block ${name}_scan]
        $bterm connect $net
        return $net
    }
    set dead $net
    while {[llength [$dead getITerms]] == 1 && [llength [$dead getBTerms]] <= 1} {
        set driver [[lindex [$dead getITerms] 0] getInst]
        set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
        odb::dbInst_destroy $driver
        if {$dead ne $net} { odb::dbNet_destroy $dead }
        if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} break
        set dead [lindex $inputs 0]
        if {[llength [$dead getITerms]] != 1 || [llength [$dead getBTerms]] != 0} break
    }
    return $net
}

# Split each domain into bands from west to east, one chain a band
# Each chain climbs the west half of its band and comes down the east half,
# so that it starts and ends near the south edge.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
dict for {domain flops} $domains {
    set chains [dict get $scan_chains $domain]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set first 0
    set index 0
    foreach chain $chains {
        set length [expr {$count / [llength $chains] + ($index < $count % [llength $chains])}]
        incr index
        set band [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length
        set half [expr {($length + 1) / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        set port_net [free_scan_out "scan_out\[$chain\]"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        lassign [[lindex $order end 2] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan_stitch: chain $chain on $domain, $length flops"
    }
}
global_connect
