# Common procedures of the view read-backs

# List the netlist's ports, one bit at a time, with their directions
proc netlist_ports {file} {
    set ports {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} [read_file $file]] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" [string toupper $direction] }
        } else {
            dict set ports $name [string toupper $direction]
        }
    }
    return $ports
}

# Read the Liberty views of one corner, with the SRAMs' typical ones
proc read_corner {corner} {
    global slow_libs macro_libs
    if {$corner eq "slow"} {
        set libs $slow_libs
    } elseif {$corner eq "fast"} {
        set libs [expr {[info exists ::fast_libs] ? $::fast_libs : [string map {_SS_ _FF_} $slow_libs]}]
    } else {
        error "no corner $corner"
    }
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
}

# Write the worst setup and hold slack at every port that is not a clock
proc write_port_slacks {file} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    set stream [open $file w]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        puts $stream [list $name [get_property $port slack_max] [get_property $port slack_min]]
        incr count
    }
    close $stream
    return $count
}

# Tell a timed slack from INF, which marks a port without paths
proc finite {slack} {
    expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack] && ![string match -nocase *nan* $slack]}
}
