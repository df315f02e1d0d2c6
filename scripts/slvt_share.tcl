# SLVT share of the instances

source flow/views.tcl
source scripts/check_common.tcl

set slvt_limit 32.0

run_check SLVT_SHARE {
    set db [input_file DB]
    read_db $db
    puts "slvt_share: reading $db"

    # Count logic cells by flavor
    # Taps, fillers, decaps and macros are left out, as in the sign-off's
    # cell count.
    set flavors {}
    set left_out 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            incr left_out
            continue
        }
        if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
            error "[$inst getName] is of [$master getName], which has no flavor"
        }
        dict incr flavors $flavor
    }
    set cells [tcl::mathop::+ 0 {*}[dict values $flavors]]
    if {$cells == 0} { error "no logic cell in $db" }
    dict for {flavor count} $flavors {
        puts [format "slvt_share: %-2s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
    }
    puts "slvt_share: $cells logic cells, $left_out taps, fillers and macros left out"

    set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
    set share [expr {100.0 * $slvt / $cells}]
    set text [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]
    if {$share > $slvt_limit} { fail $text }
    pass $text
}
