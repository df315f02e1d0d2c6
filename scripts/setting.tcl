#!/usr/bin/env tclsh
# Print a value of a layout's settings for make
# Usage: tclsh scripts/setting.tcl SETUP.tcl libraries|spare_masters

lassign $argv setup what
source $setup
switch -- $what {
    libraries { puts [join [concat $slow_libs $macro_libs]] }
    spare_masters { puts [join [lmap {kind master count} $spare_mix { set master }]] }
    default { error "setting: unknown value $what" }
}
