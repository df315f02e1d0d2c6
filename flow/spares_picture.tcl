# Spare-cell picture
# Usage: DEF=... PNG=... [WIDTH=pixels] $(PICTURE) flow/spares_picture.tcl

source $::env(SETTINGS)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# Highlight the spare cells by their name prefix
set spares [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] ${spare_prefix}_*]]
if {!$spares} { error "no cells named ${spare_prefix}_* in $::env(DEF)" }

# Show macros and cells without wires, so that the groups stand out
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9 Layers/V8} {
    lappend options -display_option [list $option false]
}
lappend options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]

# Draw in the GUI, which alone can highlight
# Selection needs the GUI, so the drawing runs in it and it closes after.
gui::show [list apply {{prefix options png} {
    select -type Inst -name ${prefix}_* -highlight 1
    save_image {*}$options $png
}} $spare_prefix $options $::env(PNG)] false
puts "spares_picture: $spares spare cells of $::env(DEF) drawn to $::env(PNG)"
