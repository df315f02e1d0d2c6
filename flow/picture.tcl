# Layout picture
# Usage: DEF=... PNG=... [WIDTH=pixels] $(PICTURE) flow/picture.tcl

source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# Show cells and macros, with the supply straps hidden
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(WIDTH)]} {
    lappend options -width $::env(WIDTH)
} else {
    lappend options -resolution 0.25
}
save_image {*}$options $::env(PNG)
puts "picture: $::env(DEF) drawn to $::env(PNG)"
