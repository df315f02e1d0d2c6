# Read-back of the LEF abstract

source $::env(SETTINGS)/setup.tcl
source scripts/check_common.tcl
source scripts/readback_common.tcl

run_check READBACK_LEF {
    set lef [input_file LEF]
    set ports [netlist_ports [input_file NETLIST]]
    if {![dict size $ports]} { error "no ports in $::env(NETLIST)" }

    read_lef $tech_lef
    read_lef $lef
    puts "readback_lef: read $lef"
    set master [[ord::get_db] findMaster $::env(BLOCK)]
    if {$master eq "NULL"} { fail "$lef has no macro $::env(BLOCK)" }
    if {[$master getType] ne "BLOCK"} { fail "$::env(BLOCK) is of class [$master getType], not BLOCK" }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "readback_lef: $::env(BLOCK) is $width x $height um"

    # Compare the signal pins with the netlist's ports
    set problems {}
    set supply {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$layers ne "M9"} { lappend problems "$name has shapes on $layers" }
            dict set supply $name [llength $shapes]
            continue
        }
        if {![dict exists $ports $name]} {
            lappend problems "$name is not a port of the netlist"
            continue
        }
        if {[$mterm getIoType] ne [dict get $ports $name]} { lappend problems "$name is [$mterm getIoType] in the LEF" }
        if {$layers ne $pin_layer} { lappend problems "$name is on $layers" }
        foreach box $shapes {
            if {[$box yMin] != 0} { lappend problems "$name has a shape off the south edge" }
        }
        dict unset ports $name
    }
    foreach name [dict keys $ports] { lappend problems "port $name has no pin" }
    foreach net {VDD VSS} {
        if {![dict exists $supply $net]} { lappend problems "no supply pin $net" }
    }

    # Check the obstructions
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $blocked} { lappend problems "no obstruction on $layer" }
    }

    if {[llength $problems]} { fail "[llength $problems] problems: [join [lrange $problems 0 4] {; }]" }
    set signals [expr {[llength [$master getMTerms]] - [dict size $supply]}]
    pass "$::env(BLOCK) $width x $height um, $signals signal pins on $pin_layer at the south edge,\
        VDD and VSS on M9 ([dict get $supply VDD] and [dict get $supply VSS] shapes), obstructions on [llength $blocked] layers"
}
