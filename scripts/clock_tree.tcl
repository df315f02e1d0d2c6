# Clock tree slews and arrivals at one corner and mode

source flow/$::env(BLOCK)/setup.tcl
source scripts/check_common.tcl

# Write one line of the result
# The result holds a line for every pin of the trees and ends with "end".
# A measurement that cannot run writes "error" and its reason instead.
set result [output_file RESULT]
file delete $result

proc record {args} {
    puts $::result_stream [join $args \t]
}

set code [catch {
    set db [input_file DB]
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [input_file SDC]
    if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
    set result_stream [open $result w]
    record mode $mode
    record corner $corner

    # Views of the corner
    # The SRAM views are typical only, so every corner reads the same ones.
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
        if {![file exists $lib]} { error "no view $lib" }
        read_liberty $lib
    }
    read_db $db
    puts "clock_tree: $mode at $corner on $db"
    set block [ord::get_db_block]

    # Find the clocks and their trees
    set ports {}
    foreach line [split [read_file $sdc] \n] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} { lappend ports $port }
    }
    if {![llength $ports]} { error "no clock port in $sdc" }
    if {![clock_tree_built $ports]} { error "no clock tree: a clock net drives more than $tree_fanout pins" }

    # Port budgets count from the tree once it stands, so the constraints
    # are read after the flag.
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]

    # Take the arrivals without the derates, which belong to timing rather
    # than to the tree
    unset_timing_derate

    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    if {$wired} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        record parasitics extracted
    } else {
        estimate_parasitics -placement
        record parasitics estimated
    }

    # Slew limit on clock paths, where the constraints set one
    set limit none
    foreach line [split [read_file $sdc] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
        if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([\d.]+)\s} $line -> limit]} {
            error "cannot read the limit of: $line"
        }
    }
    record sdc_limit $limit

    # Slew at every pin of each tree, arrival at every clock pin it reaches
    foreach port $ports {
        lassign [clock_network $port] cells leaves widest
        set nets [list [[$block findBTerm $port] getNet]]
        foreach inst $cells {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
            }
        }
        set pins 0
        foreach net $nets {
            foreach term [$net getITerms] {
                set name "[timer_name [[$term getInst] getName]]/[[$term getMTerm] getName]"
                set pin [get_pins $name]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew <= 0} { error "no slew at $name" }
                set master [[$term getInst] getMaster]
                if {[$master isBlock]} {
                    set kind macro
                } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                    set kind register
                } elseif {[string match ICG* [$master getName]]} {
                    set kind gate
                } else {
                    set kind buffer
                }
                record slew $port $kind [[$term getInst] getName]/[[$term getMTerm] getName] [format %.2f $slew]
                incr pins
                if {$kind in {macro register} && [$term isInputSignal]} {
                    set late [get_property $pin arrival_max_rise]
                    set early [get_property $pin arrival_min_rise]
                    if {![string is double -strict $late] || abs($late) > 1e6} { error "no clock arrives at $name" }
                    record arrival $port $kind [[$term getInst] getName] [format %.2f $late] [format %.2f $early]
                }
            }
        }
        puts "clock_tree: $port, [llength $cells] tree cells, [llength $leaves] clock pins, $pins pins read"
    }
    record end
    close $result_stream
} message]

if {$code} {
    catch {close $result_stream}
    set stream [open $result w]
    puts $stream "error\t[lindex [split $message \n] 0]"
    close $stream
    puts "clock_tree: $message"
    exit 1
}
puts "clock_tree: written to $result"
