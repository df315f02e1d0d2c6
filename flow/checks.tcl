# Stage checks

# Read the constraints, stopping at a name that matches nothing
proc read_constraints {file} {
    with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    if {[regexp {STA-0366|not found} $text]} { error "$file names objects that do not exist" }
}

# Stop at unconstrained endpoints and unconnected supply pins
proc check_stage {stage} {
    with_output_to_variable text [list check_setup -unconstrained_endpoints]
    if {[string trim $text] ne ""} { error "$stage: [string trim $text]" }
    foreach net {VDD VSS} { check_power_grid -net $net -dont_require_terminals }
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr loose }
        }
    }
    if {$loose} { error "$stage: $loose supply pins are not connected" }
    puts "$stage: every endpoint constrained, every supply pin connected"
}
