# Crozon-CPR views at the slow and fast corners

source $::env(SETTINGS)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Take the fast views beside the slow ones where the settings name none
if {![info exists fast_libs]} { set fast_libs [string map {_SS_ _FF_} $slow_libs] }
foreach lib $fast_libs {
    if {![file exists $lib]} { error "corner_views: no fast view $lib" }
}

# Read both corners
# The SRAM views are typical only, so both corners read the same files.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
