#!/usr/bin/env tclsh
# Print one key of design.json
# Usage: tclsh scripts/design_value.tcl KEY

package require json

set stream [open design.json]
set design [json::json2dict [read $stream]]
close $stream
puts [join [dict get $design [lindex $argv 0]]]
