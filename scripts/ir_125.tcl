# Static IR drop at 1.25 times peak power

source $::env(SETTINGS)/setup.tcl
source scripts/check_common.tcl

# Name the unit that an instance's power belongs to
# Registers and macros keep their hierarchy in their names, so the first
# level of the name is the unit. Synthesis flattened the logic between
# them, so a cell without such a name takes the unit that most of the
# loads on its outputs belong to, followed through further unnamed cells.
proc unit_of {inst} {
    global units
    if {[dict exists $units $inst]} { return [dict get $units $inst] }
    dict set units $inst ""
    set votes {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set unit [unit_of [$load getInst]]
            if {$unit ne ""} { dict incr votes $unit }
        }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    dict set units $inst $best
    return $best
}

run_check IR_125 {
    set db [input_file DB]
    set vcd [input_file VCD]
    set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "$::env(SETTINGS)/bumps.csv"}]
    set limits_file signoff/$::env(BLOCK).limits.toml
    set folder $::env(OUT)
    file mkdir $folder
    file delete $folder/power.tsv $folder/summary.tsv
    set scale 1.25
    set least_coverage 95.0

    # Read the drop limit at peak and the macro powers from the limits
    set limits [read_file $limits_file]
    if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $limits -> peak_limit]} { error "no ir_drop_pct in $limits_file" }
    set macro_watts {}
    foreach {line name milliwatts} [regexp -all -line -inline {^macro_mw\.(\w+)\s*=\s*([\d.]+)} $limits] {
        dict set macro_watts $name [expr {$milliwatts / 1000.0}]
    }
    if {![dict size $macro_watts]} { error "no macro_mw in $limits_file" }
    set limit [expr {$scale * $peak_limit}]
    puts "ir_125: limit [format %.1f $limit]% at $scale times peak power ($peak_limit% at peak)"

    # Views at the typical corner
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    set typical_libs [string map {_SS_ _TT_} $slow_libs]
    foreach lib [concat $typical_libs $macro_libs] { read_liberty $lib }
    set seq_lib [lsearch -inline -glob $typical_libs *SEQ_*.lib]
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} [read_file $seq_lib] -> supply]} { error "no nom_voltage in $seq_lib" }
    puts "ir_125: typical corner, $supply V"

    read_db $db
    puts "ir_125: reading $db"
    read_sdc $::env(CONSTRAINTS)/func.sdc
    source $platform/setRC.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Time the clocks through their tree where there is one
    if {[clock_tree_built {clk lite_clk}]} {
        set_propagated_clock [all_clocks]
        puts "ir_125: clocks propagated through their trees"
    } else {
        puts "ir_125: no clock tree yet, clocks ideal"
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    if {$wired} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        puts "ir_125: parasitics extracted from $wired routed nets"
    } else {
        estimate_parasitics -placement
        puts "ir_125: no routed net, parasitics estimated from placement"
    }

    # Take the activity of the workload's peak window
    with_output_to_variable text [list read_vcd -scope crozon_tb/dut -nets $vcd]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
        error "read_vcd annotated nothing from $vcd"
    }
    puts "ir_125: $annotated pin activities from $vcd"

    # Power of each instance at peak, the macros at their stated power
    # The pins whose activity came from the dump are counted, as the
    # power would otherwise rest on default activities. What Liberty gives
    # for a macro is kept for the table but not counted.
    set scene [sta::cmd_scene]
    set logic 0.0
    set macros 0.0
    set macro_liberty 0.0
    set powers {}
    set pins 0
    set dumped 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set computed [lindex [sta::instance_power $cell $scene] 3]
        if {[dict exists $macro_watts $master]} {
            set watts [dict get $macro_watts $master]
            set macros [expr {$macros + $watts}]
            set macro_liberty [expr {$macro_liberty + $computed}]
        } else {
            set watts $computed
            set logic [expr {$logic + $watts}]
        }
        lappend powers [sta::sta_to_db_inst $cell] $watts $computed
        if {[$cell liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] in {vcd saif user}} { incr dumped }
        }
    }
    set coverage [expr {100.0 * $dumped / max(1, $pins)}]
    puts [format "ir_125: activity of %d of %d pins from the dump (%.1f%%)" $dumped $pins $coverage]
    if {$coverage < $least_coverage} { error [format "the dump gives the activity of %.1f%% of the pins only" $coverage] }
    if {$macros == 0.0} { error "no macro of [join [dict keys $macro_watts] {, }] in $db" }
    set peak [expr {$logic + $macros}]
    puts [format "ir_125: peak power %.1f mW: logic %.1f mW, macros %.1f mW (stated powers, an estimate)" \
        [expr {$peak * 1e3}] [expr {$logic * 1e3}] [expr {$macros * 1e3}]]
    puts [format "ir_125: the macros' Liberty gives %.1f mW, which is not counted" [expr {$macro_liberty * 1e3}]]

    # Name the unit of every instance
    set units {}
    lassign [clock_network clk] tree
    lassign [clock_network lite_clk] lite_tree
    foreach inst [concat $tree $lite_tree] { dict set units $inst "clock tree" }
    foreach inst [$block getInsts] {
        if {[regexp {^([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} { dict set units $inst $unit }
    }
    interp recursionlimit {} 20000

    # Write the power table and scale every instance to 1.25 times its peak
    set stream [open $folder/power.tsv w]
    puts $stream "instance\tmaster\tunit\tx0_um\ty0_um\tx1_um\ty1_um\tpeak_w\tliberty_w"
    foreach {inst watts computed} $powers {
        set name [string map {\\ {}} [$inst getName]]
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
        if {$watts == 0.0} continue
        set box [$inst getBBox]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }]
        puts $stream [join [list $name [[$inst getMaster] getName] [unit_of $inst] {*}$corners $watts $computed] \t]
    }
    close $stream
    puts [format "ir_125: analysed at %.1f mW, instance powers in %s" [expr {$scale * $peak * 1e3}] $folder/power.tsv]

    # Resistances
    # The kit gives M8 and M9 no resistance. They take M7's sheet
    # resistance, as the sign-off does, which is above the extraction
    # rules' figure. setRC.tcl converts with the units of the first Liberty
    # file, and sourced before any Liberty it leaves every layer near zero,
    # so a layer of the grid without resistance stops the check.
    set tech [ord::get_db_tech]
    foreach layer {M8 M9} {
        [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
    }
    set resistances {}
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
        set ohms [[$tech findLayer $layer] getResistance]
        if {$ohms < 0.01} { error "$layer has a resistance of $ohms ohm" }
        lappend resistances "$layer [format %.3g $ohms]"
    }
    puts "ir_125: ohms a square or a cut: [join $resistances {, }]"

    # Feed each rail at its bumps
    set stream [open $bumps]
    gets $stream header
    if {$header ne "name,net,x_um,y_um,pad_um"} { error "$bumps does not start with the bump table's header" }
    set sources {VDD {} VSS {}}
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\w+),(VDD|VSS),([\d.]+),([\d.]+),([\d.]+)$} $line -> name net x y pad]} {
            error "unread line in $bumps: $line"
        }
        dict lappend sources $net [list $x $y $pad]
    }
    close $stream
    puts "ir_125: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps from $bumps"

    # Analyse each rail
    set worst {}
    set record [open $folder/summary.tsv w]
    puts $record "database\t$db"
    puts $record "activity\t$vcd"
    puts $record "bumps\t$bumps"
    puts $record "die_um\t[format %.3f [expr {[[$block getDieArea] xMax] / double($dbu)}]]"
    puts $record "supply_v\t$supply"
    puts $record "scale\t$scale"
    puts $record "limit_pct\t$limit"
    puts $record "coverage_pct\t[format %.1f $coverage]"
    puts $record "logic_mw\t[format %.3f [expr {$logic * 1e3}]]"
    puts $record "macro_mw\t[format %.3f [expr {$macros * 1e3}]]"
    puts $record "macro_liberty_mw\t[format %.3f [expr {$macro_liberty * 1e3}]]"
    foreach net {VDD VSS} level [list $supply 0.0] {
        if {![llength [dict get $sources $net]]} { error "no $net bump in $bumps" }
        set source_file $folder/[string tolower $net].vsrc
        set stream [open $source_file w]
        foreach bump [dict get $sources $net] {
            lassign $bump x y pad
            puts $stream "$x,$y,$pad,$level"
        }
        close $stream
        set_pdnsim_net_voltage -net $net -voltage $level
        set voltage_file $folder/[string tolower $net].voltage.csv
        file delete $voltage_file
        analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

        # Take the worst instance pin from the solver's voltages
        if {![file exists $voltage_file]} { error "analyze_power_grid wrote no voltages for $net" }
        set stream [open $voltage_file]
        gets $stream header
        set drop -1.0
        set place {}
        set pins 0
        while {[gets $stream line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
                error "unread line in $voltage_file: $line"
            }
            incr pins
            set value [expr {abs([lindex $fields 5] - $level)}]
            if {$value > $drop} {
                set drop $value
                set place [list [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
            }
        }
        close $stream
        if {!$pins} { error "no instance pin in $voltage_file" }
        set percent [expr {100.0 * $drop / $supply}]
        lassign $place inst x y
        puts [format "ir_125: %s drop %.2f mV, %.2f%% of %.2f V at %s at (%.2f, %.2f) (%.2f%% at peak), %d pins" \
            $net [expr {$drop * 1e3}] $percent $supply $inst $x $y [expr {$percent / $scale}] $pins]
        puts $record "${net}_drop_mv\t[format %.3f [expr {$drop * 1e3}]]"
        puts $record "${net}_drop_pct\t[format %.3f $percent]"
        puts $record "${net}_instance\t$inst"
        puts $record "${net}_x_um\t$x"
        puts $record "${net}_y_um\t$y"
        dict set worst $net $percent
    }
    close $record

    # Judge each rail
    set over [dict filter $worst script {net percent} { expr {$percent > $limit} }]
    set summary [join [lmap {net percent} $worst { format "%s %.2f%%" $net $percent }] ", "]
    if {[dict size $over]} { fail "$summary at $scale times peak, over the limit of [format %.1f $limit]%" }
    pass "$summary at $scale times peak, limit [format %.1f $limit]%"
}
