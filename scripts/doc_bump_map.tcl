# Bump map page
# Usage: DEF=... PAGE=... [SOURCES=...] $(PICTURE) scripts/doc_bump_map.tcl

source $::env(SETTINGS)/setup.tcl
set bump_table $::env(SETTINGS)/bumps.csv
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$::env(BLOCK).sources.toml"}]

set faults {}
proc fault {message} {
    global faults
    lappend faults $message
    puts "bump_map_page: fault: $message"
}

# Read the bump table
set file [open $bump_table]
set header [gets $file]
if {$header ne "name,net,x_um,y_um,pad_um"} { error "$bump_table: unexpected header '$header'" }
set bumps {}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} { continue }
    if {![regexp {^([A-Z]\d+),(VDD|VSS),([\d.]+),([\d.]+),([\d.]+)$} $line -> name net x y pad]} {
        error "$bump_table: cannot read '$line'"
    }
    lappend bumps [list $name $net $x $y $pad]
}
close $file
puts "bump_map_page: [llength $bumps] bumps in $bump_table"

# Read the supply points
set file [open $sources]
set points {VDD {} VSS {}}
set section ""
set net ""
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {[regexp {^\[(.+)\]$} $line -> section]} { continue }
    if {$section ne "power.sources"} { error "$sources: unexpected line '$line' in \[$section\]" }
    if {[regexp {^(VDD|VSS) = \[$} $line -> net]} { continue }
    if {$line eq "\]"} { set net ""; continue }
    if {$net ne "" && [regexp {^\["(\w+)", ([\d.]+), ([\d.]+)\],?$} $line -> layer x y]} {
        dict lappend points $net [list $layer $x $y]
        continue
    }
    error "$sources: cannot read '$line'"
}
close $file
puts "bump_map_page: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS supply points in $sources"

# Read the final layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_size [format %.2f [expr {[$die dx] / $dbu}]]

# Collect the M8 and M9 straps of each supply net
# M9 runs north to south, so its straps are read by their x centre, and M8
# by its y centre.
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "$::env(DEF): no net $net_name" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} { continue }
            if {$layer eq "M9"} {
                set width [$box getDX]
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set span [list [$box yMin] [$box yMax]]
            } else {
                set width [$box getDY]
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set span [list [$box xMin] [$box xMax]]
            }
            dict lappend straps $net_name,$layer [list [expr {$centre / $dbu}] [expr {$width / $dbu}] \
                [expr {[lindex $span 0] / $dbu}] [expr {[lindex $span 1] / $dbu}]]
        }
    }
}

# Measure width, pitch and span on each layer
set measures {}
foreach layer {M9 M8} {
    foreach net {VDD VSS} {
        if {![dict exists $straps $net,$layer]} { fault "$net has no straps on $layer"; continue }
        set list [lsort -real -index 0 [dict get $straps $net,$layer]]
        dict set straps $net,$layer $list
        set widths [lsort -unique [lmap strap $list {format %.3f [lindex $strap 1]}]]
        set steps {}
        foreach this [lrange $list 1 end] last [lrange $list 0 end-1] {
            lappend steps [format %.3f [expr {[lindex $this 0] - [lindex $last 0]}]]
        }
        set steps [lsort -unique $steps]
        set low [format %.3f [tcl::mathfunc::min {*}[lmap strap $list {lindex $strap 2}]]]
        set high [format %.3f [tcl::mathfunc::max {*}[lmap strap $list {lindex $strap 3}]]]
        if {[llength $widths] != 1} { fault "$net straps on $layer have the widths $widths" }
        if {[llength $steps] != 1} { fault "$net straps on $layer repeat at $steps um" }
        dict set measures $layer,$net [dict create count [llength $list] width [lindex $widths 0] \
            pitch [lindex $steps 0] low $low high $high]
        puts "bump_map_page: $net on $layer, [llength $list] straps, width $widths um, pitch $steps um, from $low to $high um"
    }
}

# Find the straps that pass wholly under each pad
proc under_pad {net layer centre pad} {
    upvar straps straps
    set lines {}
    foreach strap [dict get $straps $net,$layer] {
        lassign $strap line width
        if {abs($line - $centre) + $width / 2.0 <= $pad / 2.0 + 0.0005} { lappend lines $line }
    }
    return $lines
}

# Check the supply points under each pad
# Every crossing of the pad's M9 and M8 straps must hold exactly one point,
# and no point may lie anywhere else.
set used {}
set pad_rows {}
set offsets {}
foreach bump $bumps {
    lassign $bump name net x y pad
    set columns [under_pad $net M9 $x $pad]
    set rows [under_pad $net M8 $y $pad]
    if {![llength $columns] || ![llength $rows]} { fault "$name has no $net strap on M9 or M8 under its pad" }
    dict lappend offsets $net,M9 [lmap column $columns {format %.2f [expr {$column - $x}]}]
    dict lappend offsets $net,M8 [lmap row $rows {format %.2f [expr {$row - $y}]}]
    set column_width [dict get $measures M9,$net width]
    set row_width [dict get $measures M8,$net width]
    set found 0
    foreach column $columns {
        foreach row $rows {
            set hits 0
            set index 0
            foreach point [dict get $points $net] {
                lassign $point layer px py
                if {$layer eq "M9" && abs($px - $column) <= $column_width / 2.0 && abs($py - $row) <= $row_width / 2.0} {
                    incr hits
                    dict set used $net,$index 1
                }
                incr index
            }
            if {$hits != 1} { fault "$name: the crossing at ([format %.3f $column], [format %.3f $row]) holds $hits supply points" }
            incr found $hits
        }
    }
    lappend pad_rows [list $name $net [join [lmap line $columns {format %.2f $line}] ", "] \
        [join [lmap line $rows {format %.2f $line}] ", "] $found]
}
foreach net {VDD VSS} {
    set index 0
    foreach point [dict get $points $net] {
        if {![dict exists $used $net,$index]} { fault "the $net point $point lies on no crossing of $net straps under a $net pad" }
        incr index
    }
}

foreach key [dict keys $offsets] {
    set sets [lsort -unique [dict get $offsets $key]]
    if {[llength $sets] != 1} { fault "$key straps lie at different offsets under different pads: $sets" }
    dict set offsets $key [lindex $sets 0]
}

foreach net {VDD VSS} {
    if {[dict get $offsets $net,M9] ne [dict get $offsets $net,M8]} {
        fault "$net straps lie at [dict get $offsets $net,M9] um on M9 and [dict get $offsets $net,M8] um on M8 from the pad centres"
    }
}

if {[llength $faults]} {
    puts "bump_map_page: FAIL [llength $faults] faults; $::env(PAGE) is left as it was"
    exit 1
}
puts "bump_map_page: every supply point lies on a strap crossing of its net under its pad"

# Format a table
proc table {title rows} {
    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] { }]"
    set text ".. table:: $title\n\n$rule\n"
    set first 1
    foreach row $rows {
        append text "   [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] { }]]\n"
        if {$first} { append text "$rule\n" }
        set first 0
    }
    return "$text$rule\n"
}

# Gather the figures of the page
set count [llength $bumps]
set side [expr {int(round(sqrt($count)))}]
set pad_size [lsort -unique [lmap bump $bumps {lindex $bump 4}]]
set point_count [expr {[llength [dict get $points VDD]] + [llength [dict get $points VSS]]}]
set per_pad [lsort -unique [lmap row $pad_rows {lindex $row 4}]]
set pitch [dict get $measures M9,VDD pitch]
set width [dict get $measures M9,VDD width]
set nearest {}
foreach net {VDD VSS} {
    set closest [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} [dict get $offsets $net,M9]] 0]
    dict set nearest $net [format %.2f [expr {abs($closest)}]]
}

set out [open $::env(PAGE).new w]
puts $out ".. Generated by scripts/doc_bump_map.tcl and scripts/doc_bump_map.py"
puts $out "   (make bump-map-page) from $bump_table,"
puts $out "   $sources and the final layout; do not edit."
puts $out ""
puts $out "Bump map"
puts $out "========"
puts $out ""
puts $out "The block takes its supply through $count package bumps on a [format %g $bump_pitch] um grid of"
puts $out "$side by $side, centred on the $die_size um die. VDD and VSS alternate along every"
puts $out "row and column, and the four corner bumps are VDD. Each bump lands on a"
puts $out "[format %g $pad_size] um square pad, and the M9 and M8 straps of the block's grid pass under every"
puts $out "pad. The chip's bumps must sit at exactly these positions, because the"
puts $out "grid and the IR analysis of sign-off assume them. M8 and M9 carry supply"
puts $out "alone, and signals stay on M7 and below."
puts $out ""
puts $out ".. figure:: bump_map.png"
puts $out "   :width: 480px"
puts $out ""
puts $out "   The pads (VDD red, VSS blue) over the M9 straps (orange, vertical) and the"
puts $out "   M8 straps (blue, horizontal) of the final layout, with the points at"
puts $out "   which sign-off feeds the grid (black)."
puts $out ""
puts $out "Bumps"
puts $out "-----"
puts $out ""
puts $out "Rows are lettered from the south edge and columns numbered from the west."
puts $out "Positions are the pad centres in um from the south-west corner of the die."
puts $out ""
set rows [list [list bump net "x (um)" "y (um)" "pad (um)"]]
foreach bump $bumps {
    lassign $bump name net x y pad
    lappend rows [list $name $net $x $y [format %g $pad]]
}
puts -nonewline $out [table Bumps $rows]
puts $out ""
puts $out "Straps under the pads"
puts $out "---------------------"
puts $out ""
puts $out "The straps were measured on the final layout."
puts $out ""
set rows [list [list layer direction "width (um)" "pitch of a net (um)" "VDD straps" "VSS straps"]]
foreach layer {M9 M8} direction {vertical horizontal} {
    set vdd [dict get $measures $layer,VDD]
    set vss [dict get $measures $layer,VSS]
    lappend rows [list $layer $direction [dict get $vdd width] [dict get $vdd pitch] [dict get $vdd count] [dict get $vss count]]
}
puts -nonewline $out [table "Top straps" $rows]
puts $out ""
puts $out "The straps of each net repeat every [format %g $pitch] um, an eighth of the bump pitch,"
puts $out "and the two nets alternate, so neighbouring straps of VDD and VSS are"
puts $out "[format %g [expr {$pitch / 2.0}]] um apart centre to centre and [format %g [expr {$pitch / 2.0 - $width}]] um apart edge to edge."
puts $out "The nearest VDD strap lies a quarter of that pitch ([dict get $nearest VDD] um) west"
puts $out "of (M9) or south of (M8) each bump line, and the nearest VSS strap as far"
puts $out "east or north of it. Every pad therefore covers four straps of its own net"
puts $out "on each layer, wholly inside its edge, at the same offsets from its centre"
puts $out "in x (M9) and in y (M8):"
puts $out ""
foreach net {VDD VSS} {
    puts $out "* $net pads: [join [lmap offset [dict get $offsets $net,M9] {format %+.2f $offset}] {, }] um"
}
puts $out ""
puts $out "The IR analysis of sign-off feeds each rail at the points that"
puts $out "$sources lists. flow/bump_map.tcl writes that list from the"
puts $out "bump table."
puts $out "Each point lies on an M9 strap of its pad's net where that strap crosses an"
puts $out "M8 strap of the same net under the pad, so every pad feeds $per_pad points,"
puts $out "$point_count in all. The south-west corner below shows the pattern."
puts $out ""
puts $out ".. figure:: bump_map_corner.png"
puts $out "   :width: 480px"
puts $out ""
puts $out "   Pads A1, A2, B1 and B2 in the south-west corner, coloured as above."
puts $out ""
set rows [list [list bump net "M9 straps, x (um)" "M8 straps, y (um)" "points"]]
foreach row $pad_rows { lappend rows $row }
puts -nonewline $out [table "Straps and supply points under each pad" $rows]
puts $out ""
puts $out "This page is generated by \`\`make bump-map-page\`\`, which reads the straps from"
puts $out "the final layout's DEF and draws the pictures from its GDS. It refuses to write the"
puts $out "page unless the straps of each net and layer have one width and one pitch,"
puts $out "and every crossing of a pad's own straps under the pad holds exactly one"
puts $out "supply point, with no point anywhere else."
close $out
file rename -force $::env(PAGE).new $::env(PAGE)
puts "bump_map_page: PASS $count bumps and $point_count supply points written to $::env(PAGE)"
