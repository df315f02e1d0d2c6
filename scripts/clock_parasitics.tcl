# Clock check parasitics

source $::env(SETTINGS)/setup.tcl
source scripts/check_common.tcl

set spef [output_file SPEF]
file delete $spef
set def [input_file DEF]

# Read the layout with the slow views
# The RC settings convert with the units of the first Liberty file read.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $def
source $platform/setRC.tcl
set block [ord::get_db_block]
puts "clock_parasitics: $def"

# Check that every via of the signal layers has its resistance
set tech [ord::get_db_tech]
set cuts {}
foreach layer {V1 V2 V3 V4 V5 V6} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms < 0.01} { error "clock_parasitics: $layer has a resistance of $ohms ohm" }
    lappend cuts "$layer [format %.3g $ohms]"
}
puts "clock_parasitics: ohms a cut: [join $cuts {, }]"

# Leave an unrouted layout to the estimates of the measurement
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {!$wired} {
    close [open $spef w]
    puts "clock_parasitics: no routed net, empty $spef written"
    exit 0
}

# Extract with the platform's one process model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "clock_parasitics: $wired routed nets extracted to $spef"
