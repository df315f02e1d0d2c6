# Spare-cell report
# Usage: OUT=... SETTINGS=... $(PNR) scripts/spare_report.tcl, with DB
# naming another database than $OUT/final.odb.

source $::env(SETTINGS)/setup.tcl
source scripts/spare_common.tcl
set out $::env(OUT)
set db [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : "$out/final.odb"}]
set report_file $out/spare_report.txt
set problems {}

if {[catch {
    if {![info exists spare_mix]} { error "the settings in $::env(SETTINGS) give no spare_mix" }
    if {![file isfile $db]} { error "no database $db" }
    puts "spare_report: reading $db"
    read_db $db
    set block [ord::get_db_block]
    set layout [spare_layout $block]
    lassign [spare_groups $block $spare_prefix] groups strays
    if {![dict size $groups]} { error "no cells named ${spare_prefix}_* in $db" }

    # Check the group numbers run from 00 without a gap
    set numbers [lsort -integer [lmap number [dict keys $groups] { scan $number %d }]]
    for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} { lappend problems "group [format %02d $number] is missing" }
    }
    foreach name $strays { lappend problems "$name belongs to no group" }

    # Check each group against the plan's mix
    set planned {}
    foreach {kind master count} $spare_mix { dict set planned $kind [list $master $count] }
    set spares {}
    set group_regions {}
    set centres {}
    foreach number [lsort [dict keys $groups]] {
        set group [dict get $groups $number]
        set name ${spare_prefix}_$number
        set centre [spare_group_centre $block $group]
        dict set centres $number $centre
        dict set group_regions $number [spare_region $layout {*}$centre]

        # Tie cell and its net
        set tie_net [$block findNet ${name}_low]
        if {![dict exists $group tie]} {
            lappend problems "${name}_tie is missing"
        } else {
            set tie [dict get $group tie]
            if {[[$tie getMaster] getName] ne $spare_tie} { lappend problems "${name}_tie is [[$tie getMaster] getName], planned $spare_tie" }
            if {![$tie isDoNotTouch]} { lappend problems "${name}_tie has lost dont_touch" }
            set driven [lmap term [signal_terms $tie OUTPUT] { expr {[$term getNet] eq $tie_net ? $term : [continue]} }]
            if {$tie_net eq "NULL" || ![llength $driven]} { lappend problems "${name}_tie does not drive the net ${name}_low" }
        }

        # Cells by kind and copy
        set cells [expr {[dict exists $group cells] ? [dict get $group cells] : {}}]
        dict for {kind copies} $cells {
            foreach copy [dict keys $copies] {
                if {![dict exists $planned $kind] || $copy >= [lindex [dict get $planned $kind] 1]} {
                    lappend problems "${name}_${kind}_$copy is not in the plan's mix"
                }
            }
        }
        dict for {kind plan} $planned {
            lassign $plan master count
            for {set copy 0} {$copy < $count} {incr copy} {
                set cell ${name}_${kind}_$copy
                if {![dict exists $cells $kind $copy]} {
                    lappend problems "$cell is missing"
                    continue
                }
                set inst [dict get $cells $kind $copy]
                if {[[$inst getMaster] getName] ne $master} { lappend problems "$cell is [[$inst getMaster] getName], planned $master" }

                # Gates are held from repair, the flop (with a clock pin) is not
                set clocked [llength [lmap term [$inst getITerms] { expr {[$term getSigType] eq "CLOCK" ? $term : [continue]} }]]
                if {!$clocked && ![$inst isDoNotTouch]} { lappend problems "$cell has lost dont_touch" }

                # Tell free from used
                set driving {}
                foreach term [signal_terms $inst OUTPUT] {
                    if {[$term getNet] ne "NULL"} { lappend driving [[$term getNet] getName] }
                }
                set off_tie [lmap term [signal_terms $inst INPUT] {
                    expr {[$term getNet] ne $tie_net || $tie_net eq "NULL" ? [[$term getMTerm] getName] : [continue]}
                }]
                if {![llength $driving] && ![llength $off_tie]} {
                    set state free
                } elseif {[llength $driving] && [llength $off_tie]} {
                    set state used
                } elseif {[llength $off_tie]} {
                    set state broken
                    lappend problems "$cell has its output open and [join $off_tie {, }] off its tie net"
                } else {
                    set state broken
                    lappend problems "$cell drives [join $driving {, }] with every input on its tie net"
                }
                dict set spares $cell [list $number $kind [[$inst getMaster] getName] $state [join $driving {, }]]
            }
        }
    }
    puts "spare_report: [dict size $groups] groups, [dict size $spares] spares of [llength [dict keys $planned]] kinds"

    # Count by kind and master
    set lines [list "Spare cells of $db" "Settings $::env(SETTINGS), prefix $spare_prefix, tie cell $spare_tie, reach $spare_reach um" ""]
    lappend lines "By kind" [format "%-7s %-22s %9s %7s %6s %6s" kind master "per group" placed free used]
    dict for {kind plan} $planned {
        lassign $plan master count
        set placed 0
        set free 0
        set used 0
        dict for {cell entry} $spares {
            lassign $entry number spare_kind spare_master state
            if {$spare_kind ne $kind} continue
            incr placed
            if {$state eq "free"} { incr free }
            if {$state eq "used"} { incr used }
        }
        lappend lines [format "%-7s %-22s %9d %7d %6d %6d" $kind $master $count $placed $free $used]
        puts "spare_report: $kind $master, $placed placed, $free free, $used used"
    }

    # Count by region
    set regions [dict get $layout regions]
    lappend lines "" "By region" [format "%-8s %6s %7s %6s %6s" region groups spares free used]
    foreach region [concat $regions other] {
        set members {}
        dict for {number group_region} $group_regions {
            if {$group_region eq $region} { lappend members $number }
        }
        if {$region eq "other" && ![llength $members]} continue
        set count 0
        set free 0
        set used 0
        dict for {cell entry} $spares {
            lassign $entry number kind master state
            if {$number ni $members} continue
            incr count
            if {$state eq "free"} { incr free }
            if {$state eq "used"} { incr used }
        }
        lappend lines [format "%-8s %6d %7d %6d %6d" $region [llength $members] $count $free $used]
        puts "spare_report: region $region, [llength $members] groups, $count spares, $free free"
        if {$region eq "other"} { lappend problems "groups [join $members {, }] lie outside every region" }
    }

    # List the used spares
    lappend lines "" "Used spares"
    set used_count 0
    dict for {cell entry} $spares {
        lassign $entry number kind master state driving
        if {$state ne "used"} continue
        lappend lines "$cell ($master) drives $driving"
        incr used_count
    }
    if {!$used_count} { lappend lines "none" }

    # Measure the reach of the free spares of each kind
    puts "spare_report: sampling the row sites every 1 um"
    set sites [spare_sites $block $layout 1.0]
    set site_counts {}
    foreach {region x y} $sites { dict incr site_counts $region }
    set reach {}
    set measured {}
    dict for {kind plan} $planned {
        set holders {}
        dict for {cell entry} $spares {
            lassign $entry number spare_kind master state
            if {$spare_kind eq $kind && $state eq "free"} { dict set holders $number 1 }
        }
        set points {}
        foreach number [lsort [dict keys $holders]] { lappend points {*}[dict get $centres $number] }
        if {![dict exists $measured $points]} {
            dict set measured $points [expr {[llength $points] ? [spare_reach $sites $points] : {}}]
        }
        dict set reach $kind [dict get $measured $points]
    }

    # Write the distance table, region by kind
    set header [format "%-8s %6s" region sites]
    dict for {kind plan} $planned { append header [format " %6s" $kind] }
    lappend lines "" "Largest Manhattan distance (um) from a row site to the nearest group with a free spare of the kind" $header
    foreach region [concat $regions other all] {
        if {$region eq "other" && ![dict exists $site_counts other]} continue
        set count [expr {$region eq "all" ? [llength $sites] / 3 : ([dict exists $site_counts $region] ? [dict get $site_counts $region] : 0)}]
        set line [format "%-8s %6d" $region $count]
        set farthest 0.0
        dict for {kind plan} $planned {
            set worst [dict get $reach $kind]
            if {![dict exists $worst $region]} {
                append line [format " %6s" [expr {$count ? "none" : "-"}]]
                if {$count} { lappend problems "$kind: no free spare for the sites of $region" }
                continue
            }
            lassign [dict get $worst $region] distance x y
            append line [format " %6.1f" $distance]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $spare_reach && $region ne "all"} {
                lappend problems [format "%s: the site at (%.2f, %.2f) in %s is %.1f um from a free spare, reach %.1f um" \
                    $kind $x $y $region $distance $spare_reach]
            }
        }
        lappend lines $line
        puts [format "spare_report: reach in %s, %d sites, farthest %.1f um (reach %.1f)" $region $count $farthest $spare_reach]
    }
    lappend lines "Sites are sampled every 1 um along each row and at its last site."
} message]} {
    lappend problems $message
}

# Write the report and the verdict
lappend lines "" "Problems"
if {[llength $problems]} {
    foreach problem $problems { lappend lines $problem }
} else {
    lappend lines "none"
}
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
lappend lines "" "Result: $result"
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts "spare_report: report in $report_file"
if {[llength $problems]} {
    puts "spare_report: FAIL [llength $problems] problems: [join [lrange $problems 0 3] {; }]"
} else {
    puts "spare_report: PASS [dict size $groups] groups, every site within $spare_reach um of a free spare of each kind"
}
exit [expr {[llength $problems] > 0}]
