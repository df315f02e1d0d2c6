# Parasitics at the RC corners

source flow/views.tcl
set rules $platform/rcx_patterns.rules

# Check how many process models the rules hold
# The platform gives one, so the maximum and minimum RC corners are the same
# extraction, as they are in the sign-off. More models would need a corner each.
set stream [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $stream]]
close $stream
if {$models != 1} { error "parasitics: $rules holds $models process models, and this script writes one" }
puts "parasitics: $rules holds one process model, used for both RC corners"

read_db $::env(OUT)/final.odb

# Extract with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

# Write both corners
foreach file [list $::env(SPEF_MAX) $::env(SPEF_MIN)] {
    write_spef $file
    puts "parasitics: wrote $file"
}
