# Layout picture
# Usage: DEF=... PNG=... [WIDTH=pixels] $(PICTURE) flow/picture.tcl

source $::env(SETTINGS)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# Show cells, macros and signal wires, with the supply nets hidden
set options {}
foreach net_type {Power Ground} {
    lappend options -display_option [list Nets/$net_type false]
}
foreach layer {M8 M9 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(WIDTH)]} {
    lappend options -width $::env(WIDTH)
} else {
    lappend options -resolution 0.25
}
save_image {*}$options $::env(PNG)
puts "picture: $::env(DEF) drawn to $::env(PNG)"
