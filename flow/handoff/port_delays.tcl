# Hand-off SDC of one mode and corner

source $::env(SETTINGS)/setup.tcl
source flow/checks.tcl
set corner $::env(CORNER)
set block_sdc $::env(SDC)
set view_sdc $::env(VIEW_SDC)

# Commands kept as the block's SDC writes them
set kept_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_transition set_clock_latency
    set_propagated_clock set_clock_groups set_max_transition set_max_capacitance set_max_fanout
    set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
}

proc refuse {number text} {
    error "port_delays: $::block_sdc line $number cannot be rewritten: [string trim $text]"
}

# Join continued lines, keeping the number of each command's first line
set stream [open $block_sdc]
set physical [split [read $stream] \n]
close $stream
set lines {}
set pending ""
set number 0
foreach text $physical {
    incr number
    if {$pending eq ""} { set first $number }
    if {[regexp {^(.*)\\$} $text -> head]} {
        append pending $head " "
        continue
    }
    lappend lines $first "$pending$text"
    set pending ""
}
if {$pending ne ""} { error "port_delays: $block_sdc ends in a continued line" }

# Sort the lines into kept lines, reference clocks and port delays
# A port delay must name its clock through at_mean_arrival, so that the
# view counts every budget from the mean arrival.
set references {}
set parsed {}
set delays 0
set sourced 0
set target {(\[get_ports\s+(?:\{[^{}]*\}|[^\s\[\]{}]+)\]|\$\w+)}
set number_pattern {-?[0-9]+(?:\.[0-9]*)?}
foreach {number text} $lines {
    if {[regexp {^\s*(#.*)?$} $text]} {
        lappend parsed keep $text
        continue
    }
    if {[regexp {[;]} $text]} { refuse $number $text }
    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> file]} {
        if {$file ne "/opt/signoff/sdc.tcl" || $sourced} { refuse $number $text }
        set sourced 1
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> variable clock]} {
        if {[dict exists $references $variable]} { refuse $number $text }
        dict set references $variable $clock
        lappend parsed reference [list $variable $clock]
        continue
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $text]} {
        set pattern "^\\s*(set_input_delay|set_output_delay)\\s+\\{\\*\\}(?:\\\$(\\w+)|\\\[at_mean_arrival\\s+(\\w+)\\\])\\s+-(max|min)\\s+($number_pattern)\\s+$target\\s*\$"
        if {![regexp $pattern $text -> command variable clock side budget ports]} { refuse $number $text }
        if {$variable ne ""} {
            if {![dict exists $references $variable]} { refuse $number $text }
            set clock [dict get $references $variable]
        }
        if {[regexp {^\$(\w+)$} $ports -> name] && [dict exists $references $name]} { refuse $number $text }
        lappend parsed delay [list $command $clock $side $budget $ports]
        incr delays
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|/opt/signoff} $text]} { refuse $number $text }
    dict for {variable clock} $references {
        if {[regexp "\\\$$variable\\M" $text]} { refuse $number $text }
    }
    if {[regexp {^\s*set\s+\w+\s+\[(get_ports|get_pins|get_cells|get_nets|get_clocks|all_inputs|all_outputs|all_clocks)[\s\]]} $text]} {
        lappend parsed keep $text
        continue
    }
    if {[lindex [regexp -inline {^\s*(\S+)} $text] 1] ni $kept_commands} { refuse $number $text }
    lappend parsed keep $text
}
if {!$delays} { error "port_delays: $block_sdc sets no port delay" }
set clocks [lsort -unique [lmap {kind item} $parsed { if {$kind ne "delay"} continue; lindex $item 1 }]]
puts "port_delays: $block_sdc holds $delays port delays on [join $clocks {, }]"

# Read the final layout with this corner's views and parasitics alone
# With both corners loaded, the mean at the fast corner can take slow delays.
if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs [expr {[info exists fast_libs] ? $fast_libs : [string map {_SS_ _FF_} $slow_libs]}]
} else {
    error "port_delays: no corner $corner"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $::env(OUT)/final.odb
read_spef $::env(SPEF)

# Measure the mean clock arrival with the sign-off's own procedure
set ::clock_tree_built 1
read_constraints $block_sdc
set_propagated_clock [all_clocks]
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} { error "port_delays: the session does not time in ps: $units" }
set means {}
foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean] || $mean <= 0} { error "port_delays: no mean arrival for $clock at $corner ($mean)" }
    dict set means $clock $mean
    puts [format "port_delays: %s mean arrival %.1f ps at %s" $clock $mean $corner]
}

# Write the view
# An input delay takes the mean on top of its budget, and an output delay
# gives it back, so every delay counts from the clock port edge.
set stream [open $view_sdc.new w]
puts $stream "# Generated by flow/handoff/port_delays.tcl from $block_sdc at the $corner corner"
puts $stream "# Port delays count from the clock port edge and include the mean clock"
puts $stream "# arrival at the registers, measured on $::env(OUT)/final.odb with [file tail $::env(SPEF)]:"
dict for {clock mean} $means { puts $stream [format "#   %s %.1f ps" $clock $mean] }
puts $stream ""
set written 0
set blank 1
foreach {kind item} $parsed {
    if {$kind eq "keep"} {
        if {[string trim $item] eq "" && $blank} continue
        puts $stream $item
        set blank [expr {[string trim $item] eq ""}]
        continue
    }
    set blank 0
    if {$kind eq "reference"} {
        lassign $item variable clock
        puts $stream [format "# %s delays below include its mean arrival of %.1f ps" $clock [dict get $means $clock]]
    } else {
        lassign $item command clock side budget ports
        set mean [dict get $means $clock]
        set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
        puts $stream [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $ports]
        incr written
    }
}
close $stream

# Check that the view sources nothing and names no reference pin
set stream [open $view_sdc.new]
set text [read $stream]
close $stream
if {[regexp -line {^\s*(source\s|[^#\s].*(at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff)).*$} $text line]} {
    error "port_delays: the view still holds: $line"
}
if {$written != $delays} { error "port_delays: wrote $written of $delays port delays" }
file rename -force $view_sdc.new $view_sdc
puts "port_delays: wrote $view_sdc, $written port delays"
