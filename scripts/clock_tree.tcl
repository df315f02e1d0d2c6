# Clock tree slews and arrivals at one corner and mode

source $::env(SETTINGS)/setup.tcl
source scripts/check_common.tcl

# Write one line of the result
# The result holds the clock-path slew limit of each clock, a line for every
# pin of the trees, and ends with "end". A measurement that cannot run
# writes "error" and its reason instead.
set result [output_file RESULT]
file delete $result

proc record {args} {
    puts $::result_stream [join $args \t]
}

# Note each clock-path slew limit as the constraints set it
# A limit on clocks without -data_path covers their clock networks, and a
# later one replaces an earlier one, as in the timer.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-data_path" ni $args || "-clock_path" in $args} {
        foreach object [lindex $args end] {
            if {[string match *_p_Clock $object]} { dict set ::clock_limits [get_name $object] [lindex $args end-1] }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# Tell the kind of a clock tree pin from its cell
proc pin_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
    if {[string match ICG* $name]} { return gate }
    if {[regexp -nocase {mux} $name]} { return mux }
    if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
    return logic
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

    # Read the views of the corner
    # The SRAM views are typical only, so every corner reads the same ones.
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
        if {![file exists $lib]} { error "no view $lib" }
        read_liberty $lib
    }
    read_db $db
    puts "clock_tree: $mode at $corner on $db with $sdc"
    set block [ord::get_db_block]

    # Find the clocks and their trees
    set clocks {}
    foreach line [split [read_file $sdc] \n] {
        if {![regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} continue
        if {![regexp {\s-name\s+(\w+)} $line -> clock]} { set clock $port }
        dict set clocks $port $clock
    }
    set ports [dict keys $clocks]
    if {![llength $ports]} { error "no clock port in $sdc" }
    if {![clock_tree_built $ports]} { error "no clock tree: a clock net drives more than $tree_fanout pins" }

    # Read the constraints once the tree stands
    # Port budgets count from the tree, so the constraints follow the flag.
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    dict for {port clock} $clocks {
        if {![dict exists $clock_limits $clock]} { error "$sdc sets no clock-path slew limit on $clock" }
        record sdc_limit $clock [dict get $clock_limits $clock]
    }

    # Take the arrivals without the derates, which belong to timing rather
    # than to the tree
    unset_timing_derate

    # Read the routed layout's parasitics, or estimate an unrouted one
    # The router's own extraction read the derivative's worst tree pin 1.5 ps
    # under the sign-off's, so a routed layout takes the parasitics that
    # scripts/clock_parasitics.tcl extracts as the sign-off does.
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    if {$wired} {
        set spef [input_file SPEF]
        if {[file size $spef] == 0} { error "$spef is empty, and the layout is routed" }
        read_spef $spef
        record parasitics extracted
    } else {
        estimate_parasitics -placement
        record parasitics estimated
    }

    # Read the slew at the port and at every pin of each tree, and the
    # arrival at every clock pin that the tree reaches
    dict for {port clock} $clocks {
        set port_pin [get_ports $port]
        record slew $clock port $port \
            [format %.2f [expr {max([get_property $port_pin slew_max_rise], [get_property $port_pin slew_max_fall])}]]
        lassign [clock_network $port] cells leaves widest
        set nets [list [[$block findBTerm $port] getNet]]
        foreach inst $cells {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
            }
        }
        set pins 1
        foreach net $nets {
            foreach term [$net getITerms] {
                set name "[timer_name [[$term getInst] getName]]/[[$term getMTerm] getName]"
                set pin [get_pins $name]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew <= 0} { error "no slew at $name" }
                set kind [pin_kind [[$term getInst] getMaster]]
                record slew $clock $kind [[$term getInst] getName]/[[$term getMTerm] getName] [format %.2f $slew]
                incr pins
                if {$kind in {macro register} && [$term isInputSignal]} {
                    set late [get_property $pin arrival_max_rise]
                    set early [get_property $pin arrival_min_rise]
                    if {![string is double -strict $late] || abs($late) > 1e6} { error "no clock arrives at $name" }
                    record arrival $clock $kind [[$term getInst] getName] [format %.2f $late] [format %.2f $early]
                }
            }
        }
        puts "clock_tree: $clock, [llength $cells] tree cells, [llength $leaves] clock pins, $pins pins read"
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
