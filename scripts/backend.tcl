# Back-end stage procedures

# Escape the brackets of a flat instance name for the timer's queries
proc escape {name} {
    string map {[ \\[ ] \\]} $name
}

# Take the escapes out of a name that the timer gives
proc unescape {name} {
    string map {\\ {}} $name
}

# Tell whether a timer pin belongs to a macro
proc on_macro {pin} {
    set name [unescape [get_full_name [get_property $pin instance]]]
    [[[ord::get_db_block] findInst $name] getMaster] isBlock
}

# Count the delay cells and buffers that stand in front of the macro inputs
proc macro_input_cells {} {
    set delay_cells {}
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            if {[[$term getNet] getSigType] eq "CLOCK"} continue
            set driver [[$term getNet] getFirstOutput]
            while {$driver ne "NULL"} {
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[string match HB* $master]} {
                    dict set delay_cells [$cell getName] 1
                } elseif {[string match BUF* $master]} {
                    dict set buffers [$cell getName] 1
                } else {
                    break
                }
                set driver [[[$cell findITerm A] getNet] getFirstOutput]
            }
        }
    }
    list [dict size $delay_cells] [dict size $buffers]
}

# Write the figures that the run record takes, one corner at a time
proc report_clocks {stage} {
    global out
    set file $out/${stage}_clocks.rpt
    set lines {}
    set skews ""

    foreach corner {slow fast} {
        lappend lines [format "%s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }

    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set late {}
        set early {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[on_macro $pin]} continue
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        foreach corner {slow fast} times [list $late $early] {
            with_output_to_variable text [list report_clock_skew -clocks $clock -scenes $corner -digits 1]
            set skew ?
            regexp {(-?[0-9.]+)\s+setup skew} $text -> skew
            lappend lines [format "%s: %s at %s, insertion %.1f ps, registers from %.1f to %.1f ps, skew %s ps with the macros" \
                $stage $clock $corner [mean_clock_arrival $clock $corner] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew]
            append skews $text
        }
    }

    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [escape [$inst getName]]] -filter "direction == input"] {
            if {![get_property $pin is_clock]} { lappend inputs $pin }
        }
    }
    set paths [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1]
    lassign [macro_input_cells] delay_cells buffers
    lappend lines [format "%s: macro inputs at fast, hold WNS %.1f ps; %d delay cells and %d buffers in front of them" \
        $stage [get_property [lindex $paths 0] slack] $delay_cells $buffers]

    set stream [open $file w]
    puts $stream [join $lines \n]
    puts $stream $skews
    close $stream
    puts [join $lines \n]
    puts "$stage: clock report in $file"
}

# Route globally and return the overflow
# The router writes its congestion report, one entry for each gcell edge
# over capacity, only where there is overflow.
proc route_globally {report args} {
    file delete $report
    global_route -verbose -congestion_report_file $report {*}$args
    set overflow 0
    if {[file exists $report]} {
        foreach {match count} [regexp -all -inline {congestion:(\d+)} [read_file $report]] { incr overflow $count }
    }
    return $overflow
}

# Count the violations in a detailed route report
proc route_violations {file} {
    set count 0
    foreach line [split [read_file $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    return $count
}

# Read a whole file
proc read_file {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# List the decap and filler cells of every threshold flavor in use
# Each flavor's rows take only its own fillers.
proc fill_masters {flavors} {
    set masters {}
    foreach flavor $flavors {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${name}_ASAP7_75t_$flavor
        }
    }
    return $masters
}

# Keep the cells and nets of each feed-through as they stand
# Takes pairs of an input and an output port and returns the cells kept.
proc keep_feedthroughs {pairs} {
    set kept {}
    foreach {input output} $pairs {
        set paths [find_timing_paths -from [get_ports $input] -to [get_ports $output] -path_delay max -group_path_count 1]
        if {![llength $paths]} { error "keep_feedthroughs: no path from $input to $output" }
        foreach point [[lindex $paths 0] points] {
            set pin [$point pin]
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            set cell [$pin instance]
            set_dont_touch $cell
            set_dont_touch [get_nets -of_objects $pin]
            lappend kept [get_full_name $cell]
        }
    }
    return $kept
}

# Find the worst slack of a side (max or min) at the given corners,
# leaving out the given outputs
proc slack_without {side scenes outputs} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scenes -group_path_count [expr {[llength $outputs] + 1}] \
            -endpoint_path_count 1] {
        if {[get_full_name [$path pin]] in $outputs} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "slack_without: no timed $side path at $scenes" }
    return $worst
}
