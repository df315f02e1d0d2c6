#!/usr/bin/env tclsh
# Pin order page
# Usage: tclsh scripts/doc_pin_order.tcl BLOCK DEF PAGE

lassign $argv block def page
if {$page eq ""} { error "usage: tclsh scripts/doc_pin_order.tcl BLOCK DEF PAGE" }
source $::env(SETTINGS)/setup.tcl

set faults {}
proc fault {message} {
    global faults
    lappend faults $message
    puts "pin_order_page: fault: $message"
}

# Read the top's ports
set rtl rtl/$block.sv
set file [open $rtl]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
if {![regexp "module\\s+$block\\M\[^(\]*\\((\[^;\]*)\\);" $text -> header]} {
    error "$rtl: no ANSI port list for module $block"
}
set ports {}
foreach declaration [split $header ,] {
    set declaration [string trim $declaration]
    if {![regexp {^(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$} $declaration -> direction msb lsb name]} {
        error "$rtl: cannot read the port '$declaration'"
    }
    if {$msb ne "" && $lsb != 0} { error "$rtl: $name does not start at bit 0" }
    dict set ports $name [list [string toupper $direction] [expr {$msb eq "" ? 0 : $msb + 1}]]
}
puts "pin_order_page: [dict size $ports] ports in $rtl"

# Read the port tables of the interface page
# A table whose first column is headed "port" lists ports as ``name`` or
# ``name[msb:0]`` with the direction in the next column.
set interface doc/interface.rst
set file [open $interface]
set lines [split [read $file] \n]
close $file
set table_ports 0
set state outside
foreach line $lines {
    if {[regexp {^ *=+( +=+)+ *$} $line]} {
        switch $state {
            outside { set state header; set columns [lmap run [regexp -all -inline -indices {=+} $line] {lindex $run 0}] }
            header  { set state [expr {$heading eq "port" ? "body" : "skip"}] }
            default { set state outside }
        }
        continue
    }
    if {$state in {outside skip}} { continue }
    lassign $columns first second third
    set cell [string trim [string range $line $first [expr {$second - 1}]]]
    if {$state eq "header"} {
        set heading $cell
        continue
    }
    if {$cell eq ""} { continue }
    if {![regexp {^``(\w+)(?:\[(\d+):(\d+)\])?``$} $cell -> name msb lsb]} {
        fault "$interface: cannot read the port cell '$cell'"
        continue
    }
    set direction [string trim [string range $line $second [expr {$third - 1}]]]
    if {![dict exists {in INPUT out OUTPUT} $direction]} {
        fault "$interface: $name has the direction '$direction'"
        continue
    }
    set direction [dict get {in INPUT out OUTPUT} $direction]
    set width [expr {$msb eq "" ? 0 : $msb - $lsb + 1}]
    incr table_ports
    if {![dict exists $ports $name]} {
        fault "$interface lists $name, which $rtl lacks"
    } elseif {[dict get $ports $name] ne [list $direction $width]} {
        fault "$interface gives $name as $direction width $width, $rtl as [dict get $ports $name]"
    }
}
if {$table_ports == 0} { fault "$interface: no port table found" }
puts "pin_order_page: $table_ports ports in the tables of $interface agree with $rtl"

# Expand the ports into pins
set expected {}
dict for {name entry} $ports {
    lassign $entry direction width
    if {$width == 0} {
        dict set expected $name $direction
    } else {
        for {set bit 0} {$bit < $width} {incr bit} { dict set expected "$name\[$bit\]" $direction }
    }
}

# Read the committed pin order
set pin_order $::env(SETTINGS)/pin_order.tcl
source $pin_order
set order {}
foreach {group names} $pin_groups { lappend order {*}$names }
puts "pin_order_page: [llength $order] pins in [dict size $pin_groups] groups in $pin_order"

# Read the die and the PINS section of the DEF
set file [open $def]
set units 0
set die {}
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { continue }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^PINS (\d+)} $line -> declared]} { break }
}
if {$units == 0 || $die eq "" || ![info exists declared]} {
    close $file
    error "$def: no UNITS, DIEAREA or PINS section"
}
set records {}
set record ""
set ended 0
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "END PINS"} { set ended 1; break }
    append record " " $line
    if {[string index $line end] eq ";"} {
        lappend records [string trim $record]
        set record ""
    }
}
close $file
if {!$ended || $record ne ""} { error "$def: the PINS section is cut off" }
if {[llength $records] != $declared} { error "$def: PINS declares $declared pins and holds [llength $records]" }

# Take each pin's net, direction, layer and placed shape
# Only one shape in orientation N is read; any other form stops the page.
lassign $die die_left die_bottom die_right die_top
set pins {}
foreach record $records {
    if {![regexp {^- (\S+) \+ NET (\S+)} $record -> name net]} { error "$def: cannot read the pin record '$record'" }
    set name [string map {\\ {}} $name]
    if {[regexp {\+ USE (POWER|GROUND)} $record]} { continue }
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
    set places [regexp -all -inline {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $record]
    if {![regexp {\+ DIRECTION (\w+)} $record -> direction] || [llength $layers] != 6 || [llength $places] != 4} {
        error "$def: pin $name is not one placed shape: '$record'"
    }
    lassign $layers -> layer rx0 ry0 rx1 ry1
    lassign $places -> px py orient
    if {$orient ne "N"} { error "$def: pin $name has orientation $orient, which this page does not read" }
    if {[dict exists $pins $name]} { fault "pin $name appears twice in $def" }
    dict set pins $name [dict create direction $direction layer $layer \
        x [expr {$px / double($units)}] \
        left [expr {$px + $rx0}] right [expr {$px + $rx1}] bottom [expr {$py + $ry0}] top [expr {$py + $ry1}]]
}
puts "pin_order_page: [dict size $pins] signal pins in $def"

# Check every port bit, once, on the south edge and the pin layer
dict for {name direction} $expected {
    if {![dict exists $pins $name]} { fault "$name has no pin"; continue }
    set pin [dict get $pins $name]
    if {[dict get $pin direction] ne $direction} { fault "$name is [dict get $pin direction] in the layout, $direction in $rtl" }
    if {[dict get $pin layer] ne $pin_layer} { fault "$name is on [dict get $pin layer], not $pin_layer" }
    if {[dict get $pin bottom] != $die_bottom} { fault "$name is not on the south edge (lower edge at [dict get $pin bottom])" }
    if {[dict get $pin left] < $die_left || [dict get $pin right] > $die_right} { fault "$name lies outside the die" }
}
dict for {name pin} $pins {
    if {![dict exists $expected $name]} { fault "$name is a pin of the layout but no port bit of $rtl" }
}

# Sort the pins west to east
set west_to_east {}
dict for {name pin} $pins { lappend west_to_east [list [dict get $pin x] $name] }
set west_to_east [lmap entry [lsort -real -index 0 $west_to_east] {lindex $entry 1}]

# Compare with the committed order
if {$west_to_east ne $order} {
    foreach have $west_to_east want $order index [lsearch -all $order *] {
        if {$have ne $want} { fault "position $index from the west holds $have, the pin order puts $want there"; break }
    }
}

# Check the plan's group order
# West to east: the input stream with rst_n, the clocks, the AXI4-Lite pins
# with lite_rst_n and irq, scan, and the output stream.
proc plan_group {name} {
    switch -regexp -- $name {
        {^(s_axis_|rst_n$)}                 { return 0 }
        {^(clk|lite_clk)$}                  { return 1 }
        {^(s_axil_|lite_rst_n$|irq$)}       { return 2 }
        {^scan_}                            { return 3 }
        {^m_axis_}                          { return 4 }
    }
    return -1
}
set group_names {"input stream" clocks "AXI4-Lite and irq" scan "output stream"}
set previous 0
set index 0
foreach name $west_to_east {
    set group [plan_group $name]
    if {$group < 0} { fault "$name belongs to no group of the plan" }
    if {$group < $previous} { fault "$name ([lindex $group_names $group]) lies east of the [lindex $group_names $previous] pins" }
    set previous [expr {max($previous, $group)}]
    dict set position $name $index
    incr index
}
# Check the pitch within each group and the spacing between groups
set previous ""
foreach name $west_to_east {
    set x [dict get $pins $name x]
    if {$previous ne ""} {
        set step [expr {$x - [dict get $pins $previous x]}]
        if {[plan_group $name] == [plan_group $previous] && abs($step - $pin_pitch) > 0.0005} {
            fault "$previous and $name are [format %.3f $step] um apart, not at the $pin_pitch um pitch"
        } elseif {$step < $pin_pitch - 0.0005} {
            fault "$previous and $name are [format %.3f $step] um apart, under the $pin_pitch um pitch"
        }
    }
    set previous $name
}

set centre [expr {($die_left + $die_right) / 2.0 / $units}]
foreach name $west_to_east {
    set group [plan_group $name]
    set x [dict get $pins $name x]
    if {$group == 0 && $x >= $centre} { fault "$name of the input stream lies on the east half" }
    if {$group == 4 && $x <= $centre} { fault "$name of the output stream lies on the west half" }
}

# Check each reset beside the ready pins that it gates
proc neighbours {name} {
    upvar position position west_to_east west_to_east
    if {![dict exists $position $name]} { return {} }
    set index [dict get $position $name]
    return [list [lindex $west_to_east [expr {$index - 1}]] [lindex $west_to_east [expr {$index + 1}]]]
}
if {"s_axis_tready" ni [neighbours rst_n]} { fault "rst_n is not beside s_axis_tready" }
if {[dict exists $position lite_rst_n]} {
    set index [dict get $position lite_rst_n]
    set west [lsort [lrange $west_to_east [expr {$index - 2}] [expr {$index - 1}]]]
    set east [lindex $west_to_east [expr {$index + 1}]]
    if {$west ne [lsort {s_axil_awready s_axil_wready}] || $east ne "s_axil_arready"} {
        fault "lite_rst_n does not stand between the write ready pins (west) and s_axil_arready (east)"
    }
}

# Check each bus in its neighbour's bit order, bit 0 at the west end
dict for {name entry} $ports {
    set width [lindex $entry 1]
    if {$width == 0 || ![dict exists $position "$name\[0\]"]} { continue }
    set first [dict get $position "$name\[0\]"]
    for {set bit 1} {$bit < $width} {incr bit} {
        set pin "$name\[$bit\]"
        if {![dict exists $position $pin]} { continue }
        if {[dict get $position $pin] != $first + $bit} {
            fault "$pin is not the next pin east of [set name]\[[expr {$bit - 1}]\]"
            break
        }
    }
}

if {[llength $faults]} {
    puts "pin_order_page: FAIL [llength $faults] faults; $page is left as it was"
    exit 1
}
puts "pin_order_page: [llength $west_to_east] pins agree with $rtl, $interface, $pin_order and the plan's order"

# Write a table of pins
proc pin_table {title names} {
    upvar pins pins
    set rows [list [list pin dir layer "x (um)"]]
    foreach name $names {
        set pin [dict get $pins $name]
        lappend rows [list "``$name``" [dict get {INPUT in OUTPUT out INOUT inout} [dict get $pin direction]] \
            [dict get $pin layer] [format %.3f [dict get $pin x]]]
    }
    set widths {0 0 0 0}
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] { }]"
    set text ".. table:: $title\n\n$rule\n"
    foreach row $rows index [lsearch -all $rows *] {
        append text "   [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] { }]]\n"
        if {$index == 0} { append text "$rule\n" }
    }
    append text "$rule\n"
    return $text
}

# Split the west-to-east order into the plan's groups
set runs {}
foreach name $west_to_east {
    dict lappend runs [plan_group $name] $name
}
set shapes [lsort -unique [lmap name $west_to_east {
    set pin [dict get $pins $name]
    list [format %.3f [expr {([dict get $pin right] - [dict get $pin left]) / double($units)}]] \
        [format %.3f [expr {([dict get $pin top] - [dict get $pin bottom]) / double($units)}]]
}]]
set gaps {}
foreach group {1 2 3 4} {
    set west [lindex [dict get $runs [expr {$group - 1}]] end]
    set east [lindex [dict get $runs $group] 0]
    lappend gaps [format %.3f [expr {[dict get $pins $east x] - [dict get $pins $west x]}]]
}
set die_um [format %.2f [expr {($die_right - $die_left) / double($units)}]]

set out [open $page.new w]
puts $out ".. Generated by scripts/doc_pin_order.tcl (make pin-order-page) from the"
puts $out "   final layout's DEF; do not edit."
puts $out ""
puts $out "Pin order"
puts $out "========="
puts $out ""
puts $out "The block abuts both of its neighbours along the south edge, so every one"
puts $out "of its [llength $west_to_east] signal pins lies on that edge, on $pin_layer at a $pin_pitch um pitch."
puts $out "Timing recovery drives the input stream at the west end and the LLR stage"
puts $out "takes the output stream at the east end. Each bus has bit 0 at its west end"
puts $out "and rises eastwards, which is the bit order of both neighbours. The meaning"
puts $out "of each bit is given in :doc:`interface`."
puts $out ""
puts $out "Positions are the pin centres in um from the west edge of the $die_um um die."
if {[llength $shapes] == 1} {
    lassign [lindex $shapes 0] width depth
    puts $out "Each pin is $width um wide and reaches $depth um into the block from the die"
    puts $out "edge."
}
puts $out "Within a group the pins stand at the $pin_pitch um pitch, and consecutive"
puts $out "groups are [join [lsort -unique $gaps] { or }] um apart."
puts $out ""
puts $out "The tables are generated from the DEF of the final layout by"
puts $out "``make pin-order-page``, which refuses to write them unless every port bit"
puts $out "of the RTL has exactly one pin on the south edge on $pin_layer, every bus runs in"
puts $out "its bit order, the groups follow the plan's order with each reset beside"
puts $out "the ready pins that it gates, and the order matches the one that the"
puts $out "floorplan placed."
puts $out ""
puts $out "Groups"
puts $out "------"
puts $out ""
set rows [list [list group pins "west end (um)" "east end (um)"]]
foreach group {0 1 2 3 4} {
    set names [dict get $runs $group]
    lappend rows [list [lindex $group_names $group] [llength $names] \
        [format %.3f [dict get $pins [lindex $names 0] x]] [format %.3f [dict get $pins [lindex $names end] x]]]
}
set widths {0 0 0 0}
foreach row $rows { set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}] }
set rule "   [join [lmap width $widths {string repeat = $width}] { }]"
puts $out ".. table:: Pin groups, west to east\n\n$rule"
foreach row $rows index {0 1 2 3 4 5} {
    puts $out "   [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] { }]]"
    if {$index == 0} { puts $out $rule }
}
puts $out "$rule\n"
puts $out "The die centre is at [format %.2f $centre] um, so the input stream lies wholly on"
puts $out "the west half and the output stream on the east half. ``rst_n`` stands beside"
puts $out "``s_axis_tready``, and ``lite_rst_n`` between the write ready pins"
puts $out "(``s_axil_awready``, ``s_axil_wready``) and ``s_axil_arready``."
foreach group {0 1 2 3 4} {
    set title [string totitle [lindex $group_names $group] 0 0]
    puts $out ""
    puts $out $title
    puts $out [string repeat - [string length $title]]
    puts $out ""
    puts -nonewline $out [pin_table "$title, west to east" [dict get $runs $group]]
}
close $out
file rename -force $page.new $page
puts "pin_order_page: PASS [llength $west_to_east] pins written to $page"
