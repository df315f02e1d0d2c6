# Common procedures of the own checks

# Run a check's body, turning every error into its FAIL line
proc run_check {name body} {
    set ::check_name $name
    if {[catch {uplevel #0 $body} message]} {
        puts "$name FAIL [lindex [split $message \n] 0]"
        exit 1
    }
    fail "the check ended without a verdict"
}

proc pass {text} {
    puts "$::check_name PASS $text"
    exit 0
}

proc fail {text} {
    puts "$::check_name FAIL $text"
    exit 1
}

# Read the name of an existing file from the environment
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "no $variable given" }
    set file $::env($variable)
    if {![file isfile $file]} { error "$variable $file does not exist" }
    return $file
}

# Read a file name from the environment, making its folder
proc output_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "no $variable given" }
    file mkdir [file dirname $::env($variable)]
    return $::env($variable)
}

proc read_file {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Tell physical-only cells (taps, fillers, decaps, end caps) from logic cells
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
          || [string match ENDCAP* [$master getType]]}
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight])}
}

# Walk a clock from its port through buffers, inverters, gates and muxes
# It returns the tree cells, the register and macro clock pins that it
# reaches, and the largest number of loads on one of its nets.
proc clock_network {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set nets [list [$bterm getNet]]
    set cells {}
    set leaves {}
    set widest 0
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            incr loads
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                lappend leaves $term
                continue
            }
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $cells $leaves $widest
}

# Tell whether the clock trees are built
# Before the tree is built, one net carries a clock to thousands of pins.
# A built tree drives no more than this many from one net.
set tree_fanout 100
proc clock_tree_built {ports} {
    foreach port $ports {
        lassign [clock_network $port] cells leaves widest
        if {$widest > $::tree_fanout} { return 0 }
    }
    return 1
}

# Escape the brackets of a flat instance name for the timer's queries
proc timer_name {name} {
    string map {[ \\[ ] \\]} $name
}
