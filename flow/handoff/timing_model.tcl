# Liberty view at one corner

source $::env(SETTINGS)/setup.tcl
source flow/checks.tcl
set corner $::env(CORNER)
set model $::env(LIBERTY)

# Read the views of this corner alone
# With both corners loaded, the fast model takes the slow clock-to-output.
if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs [expr {[info exists fast_libs] ? $fast_libs : [string map {_SS_ _FF_} $slow_libs]}]
} else {
    error "timing_model: no corner $corner"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }

read_db $::env(OUT)/final.odb
read_spef $::env(SPEF)

# Time the block as built, without drivers on its inputs
# A driving cell would be counted into every arc of the model.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts [format "timing_model: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Count the port paths that pass an SRAM pin
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [string map {[ \\[ ] \\]} [$inst getName]] }
}
set macro_pins [get_pins -of_objects [get_cells $macros]]
set through_sram [expr {
    [llength [find_timing_paths -from [all_inputs -no_clocks] -through $macro_pins -group_path_count 100000 -endpoint_path_count 1]] +
    [llength [find_timing_paths -through $macro_pins -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]]}]
puts "timing_model: $through_sram port paths pass an SRAM pin"

# Write the model
set raw $model.raw
write_timing_model -library_name $::env(BLOCK)_$corner -cell_name $::env(BLOCK) $raw

# Put a note at the head of the model
set stream [open $raw]
set text [read $stream]
close $stream
set stream [open $model w]
puts $stream "/* $::env(BLOCK) at the $corner corner in functional mode, written by flow/handoff/timing_model.tcl"
puts $stream "   from $::env(OUT)/final.odb with [file tail $::env(SPEF)] and [file tail $::env(SDC)],"
puts $stream "   a copy of constraints/func.sdc without its set_driving_cell lines."
puts $stream "   Time it with the derates of the block's own SDC, as its port timing was"
puts $stream "   compared with the block's. The SRAM macros have abstract, typical-only"
puts $stream "   Liberty, so every figure here that rests on them, such as the minimum"
puts $stream "   period where an SRAM path sets it, is an estimate."
if {$through_sram} {
    puts $stream "   $through_sram port paths pass an SRAM pin, and their arcs are estimates too. */"
} else {
    puts $stream "   No port path passes an SRAM pin. */"
}
puts -nonewline $stream $text
close $stream
file delete $raw
puts "timing_model: wrote $model"
