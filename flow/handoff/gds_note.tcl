# SRAM cells of the hand-off GDS
# Run by tclsh: tclsh flow/handoff/gds_note.tcl GDS NOTE

lassign $argv gds note
if {$note eq ""} { error "usage: gds_note.tcl GDS NOTE" }
source $::env(SETTINGS)/setup.tcl
set macros [lmap lef $macro_lefs { file rootname [file tail $lef] }]

# Record types of the stream format
foreach {name code} {
    UNITS 0x03 STRNAME 0x06 ENDSTR 0x07 BOUNDARY 0x08 PATH 0x09 SREF 0x0a AREF 0x0b TEXT 0x0c
    LAYER 0x0d DATATYPE 0x0e XY 0x10 ENDEL 0x11 SNAME 0x12 TEXTTYPE 0x16 BOX 0x2d BOXTYPE 0x2e
} { set type($name) [expr {$code}] }
set element_types [list $type(BOUNDARY) $type(PATH) $type(SREF) $type(AREF) $type(TEXT) $type(BOX)]

# Layers of the kit's map that the SRAM views can carry
set layer_names {
    235/0 "outline" 100/0 "boundary" 40/0 "M4 drawn" 40/2 "M4 label" 40/4 "M4 blockage"
    40/251 "M4 pin" 30/0 "M3 drawn" 50/0 "M5 drawn"
}

# Decode an eight-byte real: sign, excess-64 exponent of 16, 56-bit fraction
proc gds_real {bytes} {
    binary scan $bytes Wu word
    set value [expr {($word & 0xffffffffffffff) / 2.0**56 * 16.0**((($word >> 56) & 0x7f) - 64)}]
    expr {$word >> 63 ? -$value : $value}
}

# Find a name record (STRNAME or SNAME) with exactly this name
proc name_record {code name} {
    if {[string length $name] % 2} { append name \0 }
    return [binary format Sc2 [expr {4 + [string length $name]}] [list $code 6]]$name
}

proc find_all {data pattern} {
    set found {}
    set at [string first $pattern $data]
    while {$at >= 0} {
        lappend found $at
        set at [string first $pattern $data [expr {$at + 1}]]
    }
    return $found
}

puts "gds_note: reading $gds"
set stream [open $gds rb]
set data [read $stream]
close $stream

# Read the database unit in micrometres from the library's header records
set at 0
set micrometres 0
while {$at < 4096} {
    binary scan [string range $data $at $at+3] Sucu length code
    if {$code == $type(UNITS)} {
        set micrometres [expr {[gds_real [string range $data $at+12 $at+19]] * 1e6}]
        break
    }
    if {$length < 4} break
    incr at $length
}
if {$micrometres <= 0} { error "$gds has no UNITS record among its first records" }

# Walk a cell's records from its name to its end
proc read_cell {data start} {
    global type element_types micrometres
    set shapes {}
    set children 0
    set box {}
    set kind 0
    set at $start
    while {1} {
        if {$at + 4 > [string length $data]} { error "the cell at byte $start has no end" }
        binary scan [string range $data $at $at+3] Sucu length code
        if {$length < 4} { error "record of length $length at byte $at" }
        set body [string range $data $at+4 [expr {$at + $length - 1}]]
        incr at $length
        if {$code == $type(ENDSTR)} break
        if {$code in $element_types} {
            set kind $code
            set layer ?
            set datatype ?
        } elseif {$code == $type(LAYER)} {
            binary scan $body S layer
        } elseif {$code in [list $type(DATATYPE) $type(TEXTTYPE) $type(BOXTYPE)]} {
            binary scan $body S datatype
        } elseif {$code == $type(XY) && $kind != $type(TEXT)} {
            binary scan $body I* points
            foreach {x y} $points {
                if {![llength $box]} { set box [list $x $y $x $y] }
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        } elseif {$code == $type(ENDEL)} {
            if {$kind in [list $type(SREF) $type(AREF)]} {
                incr children
            } else {
                dict incr shapes [list $layer/$datatype [expr {$kind == $type(TEXT) ? "text" : "shape"}]]
            }
        }
    }
    set size [lmap {low high} [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {
        format %.3f [expr {($high - $low) * $micrometres}]
    }]
    list $shapes $children $size
}

# Describe each SRAM cell and count its placements
set rows {}
set drawn {}
foreach macro $macros {
    set cells [find_all $data [name_record $type(STRNAME) $macro]]
    if {[llength $cells] != 1} { error "$gds holds [llength $cells] cells named $macro" }
    set placements [llength [find_all $data [name_record $type(SNAME) $macro]]]
    lassign [read_cell $data [lindex $cells 0]] shapes children size
    set parts {}
    foreach key [lsort -dictionary [dict keys $shapes]] {
        lassign $key layer kind
        set name [expr {[dict exists $layer_names $layer] ? " [dict get $layer_names $layer]" : ""}]
        set count [dict get $shapes $key]
        lappend parts "$count [expr {$kind eq "text" ? "label" : "shape"}][expr {$count == 1 ? "" : "s"}] on $layer$name"
        if {[string match */0 $layer] && $layer ne "235/0"} { lappend drawn $macro }
    }
    if {$children} { lappend parts "$children placed cells" }
    lappend rows [list $macro $placements [join $size " x "] [join $parts ", "]]
    puts "gds_note: $macro, $placements placements, [join $size { x }] um, [join $parts {, }]"
}

# Write the note
set stream [open $note w]
puts $stream "# Generated by flow/handoff/gds_note.tcl from $gds"
puts $stream ""
puts $stream "The ASAP7 kit has no layout of its SRAM macros. The GDS holds each SRAM"
puts $stream "as a cell of the macro's name, placed as in the layout database. The table"
puts $stream "lists every shape and label that each cell holds."
if {[llength $drawn]} {
    puts $stream "These cells have shapes on a drawn layer besides the outline: [lsort -unique $drawn]."
} else {
    puts $stream "None of them has a shape on a drawn layer besides the outline, so they"
    puts $stream "hold no devices and no drawn metal. Their pins are those of the macros'"
    puts $stream "LEF views, which the block's wires meet at the cell edges. The cells must"
    puts $stream "be replaced by the memories' real layout before the chip's GDS is checked."
}
puts $stream ""
puts $stream [format "%-18s %-10s %-16s %s" cell placements "size (um)" contents]
foreach row $rows { puts $stream [format "%-18s %-10s %-16s %s" {*}$row] }
close $stream
puts "gds_note: wrote $note"
