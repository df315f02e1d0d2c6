#!/usr/bin/env tclsh
# Cell models for netlist simulation

source $::env(SETTINGS)/setup.tcl
source scripts/check_common.tcl

set out [lindex $argv 0]
if {$out eq ""} { error "cell_models: no output file given" }
set folder $platform/verilog/stdcell
set sources [lsort [glob -nocomplain $folder/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $folder/empty.v
if {[llength $sources] < 6} { error "cell_models: the kit's cell models are missing in $folder" }

# Copy the kit's RVT models once for each flavor in use
# The kit models the RVT cells alone, so each flavor gets a copy under its
# own names, with the primitives written once. Every register output gets
# 10 ps of delay. The cells run without their specify blocks, and at zero
# delay a flop behind a deeper clock branch could take its neighbour's new
# value, depending on the simulator's order of events.
set primitives {}
set modules {}
foreach file $sources {
    set text [read_file $file]
    foreach primitive [regexp -all -inline {\nprimitive .*?\nendprimitive} $text] {
        regexp {primitive\s+(\w+)} $primitive -> name
        dict set primitives $name $primitive
    }
    regsub -all {\nprimitive .*?\nendprimitive} $text "" text
    regsub -all {(\n\s*buf )\((QN?, int_fwire_IQN?)\);} $text {\1#(0.01) (\2);} text
    append modules $text \n
}
if {![regexp {SDFHx1_ASAP7_75t_R} $modules] || ![regexp {#\(0\.01\) \(QN} $modules]} {
    error "cell_models: no scan flop model with a delayed output in $folder"
}

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "// Run-time copy of the kit's cell models, flavors [join $vt_flavors {, }]"
puts $stream "`timescale 1ns/10ps"
puts $stream [join [dict values $primitives] \n]
foreach flavor $vt_flavors {
    puts $stream [regsub -all {_ASAP7_75t_R\M} $modules "_ASAP7_75t_$flavor"]
}
close $stream
puts "cell_models: [dict size $primitives] primitives and [llength [regexp -all -inline {\nmodule } $modules]] cells in each of [join $vt_flavors {, }] written to $out"
