# Utilization of the core

source flow/views.tcl
source scripts/check_common.tcl

# The outline is sized for this share of the core less the macros (%),
# and the floorplan must come within the band around it.
set start_target 54.0
set start_band 2.0

# Measure one database: the core, the macros, the taps and the other cells (um2)
proc measure {db} {
    read_db $db
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $units}]
    set die [$block getDieArea]
    set areas [dict create core $core_area macros 0.0 taps 0.0 cells 0.0 fill 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[cell_area $inst] / $units}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } elseif {[physical_only $master]} {
            dict set areas fill [expr {[dict get $areas fill] + $area}]
        } else {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    if {$core_area <= 0 || [dict get $areas cells] <= 0} { error "$db has no core or no cells" }
    dict set areas die [format "%.2f x %.2f" [expr {[$die dx] / sqrt($units)}] [expr {[$die dy] / sqrt($units)}]]
    dict set areas whole [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
    dict set areas free [expr {100.0 * [dict get $areas cells] / ($core_area - [dict get $areas macros])}]
    odb::dbChip_destroy [[ord::get_db] getChip]
    return $areas
}

proc show {label db areas} {
    dict with areas {
        puts [format "utilization: %s %s: die %s um, core %.0f um2, macros %.0f um2, taps %.0f um2, cells %.0f um2" \
            $label $db $die $core $macros $taps $cells]
        puts [format "utilization: %s: cells, taps and macros fill %.1f%% of the core, cells %.1f%% of the core less the macros" \
            $label $whole $free]
    }
}

run_check UTILIZATION {
    set start_db [input_file START_DB]
    set db [input_file DB]

    # Starting utilization
    # The floorplan holds the synthesized netlist with its scan flops.
    set start [measure $start_db]
    show start $start_db $start

    # Utilization of the layout
    set now [measure $db]
    show layout $db $now
    puts [format "utilization: cells grew by %.1f%% from the floorplan" \
        [expr {100.0 * ([dict get $now cells] / [dict get $start cells] - 1)}]]

    set text [format "start %.1f%% of the core less the macros (target %.0f%% +- %.0f), layout %.1f%% (%.1f%% of the whole core)" \
        [dict get $start free] $start_target $start_band [dict get $now free] [dict get $now whole]]
    if {abs([dict get $start free] - $start_target) > $start_band} { fail $text }
    pass $text
}
