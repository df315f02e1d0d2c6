# Clock tree stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
source $::env(SETTINGS)/clock.tcl
set out $::env(OUT)

read_db $out/place.odb
read_constraints $::env(CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]

# Find the clock pin of a gate that drives a macro's clock pin alone
proc own_clock_gate {term} {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK"} { return $input }
    }
    return ""
}

# Take the macro clock pins off the clock net
# A macro behind a clock gate keeps its gated net, since a tree from the
# root would clock it while the gate is off. A macro with a gate of its own
# beside it is clocked through that gate, whose clock pin then stands in
# for the macro's.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $macro_clock_pin]
    set gate_pin [own_clock_gate $term]
    if {$gate_pin ne ""} {
        dict set macro_gates [$inst getName] [$gate_pin getInst]
        set term $gate_pin
    }
    set net [[$term getNet] getName]
    if {$net ne $clock_main} {
        puts "cts: [$inst getName] stays on its gated clock net $net"
        continue
    }
    dict set macro_clocks [$inst getName] $term
    $term disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree, [dict size $macro_gates] macros behind gates of their own"

# Move far clock gates to the middle of their registers
# Placement puts a gate by the logic of its enable, and the tree builder
# then runs a subtree from there to its registers and delays every other
# branch to match. Where the settings give clock_gate_reach (um), each gate
# that stands further than that from the middle of the registers it clocks
# is moved there.
if {[info exists clock_gate_reach]} {
    set reach [expr {$clock_gate_reach * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set clock_inputs 0
        set outputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} { incr clock_inputs }
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend outputs $term }
        }
        if {$clock_inputs != 1 || [llength $outputs] != 1} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [[[lindex $outputs 0] getNet] getITerms] {
            if {![$term isInputSignal]} continue
            if {[[$term getMTerm] getSigType] ne "CLOCK"} { set count 0; break }
            set box [[$term getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {!$count} continue
        set box [$inst getBBox]
        set shift_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
        set shift_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
        if {hypot($shift_x, $shift_y) <= $reach} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x + $shift_x)}] [expr {round($y + $shift_y)}]
        puts [format "cts: %s moved %.1f um to the middle of its %d registers" [$inst getName] \
            [expr {hypot($shift_x, $shift_y) / [$block getDbUnitsPerMicron]}] $count]
        incr moved
    }
    detailed_placement
    puts "cts: $moved clock gates moved to the middle of their registers"
}

# Build the trees of clk and lite_clk
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance

# Move the clk root into the rows by its pin
set loads [lmap term [[$block findNet $clock_main] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
if {[llength $loads] != 1} { error "cts: $clock_main drives [llength $loads] cells, not one root buffer" }
set root [[lindex $loads 0] getInst]
set pin_box [[$block findBTerm $clock_main] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$root getMaster] getWidth]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + $clock_root_rows * $row_height}]
$root setLocation $root_x $root_y
detailed_placement
puts [format "cts: %s root %s moved to (%.2f, %.2f) um by its pin" $clock_main [$root getName] \
    [expr {$root_x / double([$block getDbUnitsPerMicron])}] [expr {$root_y / double([$block getDbUnitsPerMicron])}]]

# Find the registers that drive a macro's inputs
proc macro_drivers {name} {
    set inputs [get_pins -of_objects [get_cells [escape $name]] -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $pin is_register_clock]} continue
        if {[on_macro $pin]} continue
        lappend drivers $pin
    }
    if {![llength $drivers]} { error "cts: no register drives $name" }
    return $drivers
}

# Find the least lead of the macro clocks over their input registers
# Late arrivals are the slow corner's and early ones the fast corner's.
proc macro_leads {} {
    set leads {}
    dict for {name drivers} $::macro_drivers {
        set clock_pin [get_pins [escape $name]/$::macro_clock_pin]
        set slow [lmap pin $drivers { get_property $pin arrival_max_rise }]
        set fast [lmap pin $drivers { get_property $pin arrival_min_rise }]
        dict set leads $name [list \
            [expr {[tcl::mathfunc::min {*}$slow] - [get_property $clock_pin arrival_max_rise]}] \
            [expr {[tcl::mathfunc::min {*}$fast] - [get_property $clock_pin arrival_min_rise]}]]
    }
    return $leads
}

# Find the mean arrival of a clock at its registers at the slow corner
proc mean_latency {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[on_macro $pin]} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Give the macros a tree of their own from the root
# It starts at a buffer beside the root buffer, ahead of the register tree,
# so that the register tree can then be delayed behind it.
set root_net [[$root findITerm Y] getNet]
set register_tree [lmap term [$root_net getITerms] {
    expr {[$term isInputSignal] ? "[escape [[$term getInst] getName]]/[[$term getMTerm] getName]" : [continue]}
}]
set macro_net [odb::dbNet_create $block clock_macros]
$macro_net setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_root_buffer] clock_macro_root]
[$buffer findITerm A] connect $root_net
[$buffer findITerm Y] connect $macro_net
$buffer setLocation {*}[$root getLocation]
$buffer setPlacementStatus PLACED
set macro_drivers {}
dict for {name term} $macro_clocks {
    $term connect $macro_net
    dict set macro_drivers $name [macro_drivers $name]
}
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets clock_macros -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance

# Delay the register tree behind the macro tree
# Buffers go in at the root of the register tree, one at a time, until every
# macro clock leads its input registers by the margins at both corners. The
# root stands by the pin, far from the upper buffers of the register tree,
# so each delay buffer is placed a buffer distance further along the line
# from the root to their centre. Left where the tool puts it, the first one
# stood 135 um from the root, and its input edge missed the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
set centre_x 0.0
set centre_y 0.0
foreach term [$root_net getITerms] {
    if {![$term isInputSignal] || [$term getInst] eq $buffer} continue
    lassign [[$term getInst] getLocation] x y
    set centre_x [expr {$centre_x + $x / double([llength $register_tree])}]
    set centre_y [expr {$centre_y + $y / double([llength $register_tree])}]
}
lassign [$root getLocation] chain_x chain_y
set step [expr {$clock_buffer_distance * $dbu}]
estimate_parasitics -placement
for {set count 0} {1} {incr count} {
    set leads [macro_leads]
    set slow [tcl::mathfunc::min {*}[lmap {name lead} $leads { lindex $lead 0 }]]
    set fast [tcl::mathfunc::min {*}[lmap {name lead} $leads { lindex $lead 1 }]]
    if {$slow >= $macro_lead_slow && $fast >= $macro_lead_fast} break
    if {$count >= $clock_delay_most} { error "cts: the macros lead by only $slow ps slow, $fast ps fast" }
    set left [expr {hypot($centre_x - $chain_x, $centre_y - $chain_y)}]
    if {$left > 0} {
        set fraction [expr {min(1.0, $step / $left)}]
        set chain_x [expr {$chain_x + $fraction * ($centre_x - $chain_x)}]
        set chain_y [expr {$chain_y + $fraction * ($centre_y - $chain_y)}]
    }
    set_dont_touch [insert_buffer -load_pins [get_pins $register_tree] -buffer_cell $clock_delay_buffer \
        -location [list [expr {$chain_x / $dbu}] [expr {$chain_y / $dbu}]] \
        -buffer_name clock_register_delay_$count -net_name clock_register_delay_$count]
    estimate_parasitics -placement
}
puts [format "cts: register tree delayed by %d buffers; macros lead by %.1f ps slow, %.1f ps fast at least" $count $slow $fast]
dict for {name lead} $leads {
    puts [format "cts: %s leads by %.1f ps slow, %.1f ps fast" $name {*}$lead]
}

# Delay lite_clk to the insertion of clk
# lite_clk reaches its registers through far fewer levels than clk, and every
# path between the two clocks would then want hold cells. Buffers at its root
# bring its mean arrival at the slow corner level with clk's.
set target [mean_latency $clock_main]
foreach clock $clock_padded {
    set port_net [get_nets [get_name [get_property [get_ports $clock] net]]]
    for {set count 0} {[mean_latency $clock] < $target - $clock_delay_step / 2} {incr count} {
        if {$count >= $clock_delay_most} { error "cts: $clock stays [expr {$target - [mean_latency $clock]}] ps behind $clock_main" }
        set_dont_touch [insert_buffer -net $port_net -buffer_cell $clock_delay_buffer \
            -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count]
        estimate_parasitics -placement
    }
    puts [format "cts: %s delayed by %d buffers, mean arrival %.1f ps against %.1f ps" $clock $count [mean_latency $clock] $target]
}

# Give the long tree nets wide wires
# Where the settings give clock_wide_reach (um), every tree net whose
# farthest load stands further than that from its driver is routed at
# twice the width and spacing, which halves its resistance and takes its
# neighbours further off.
if {[info exists clock_wide_reach]} {
    create_ndr -name clock_wide -width *2 -spacing *2
    set widened 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - driver_x driver_y
        set farthest 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [$term getAvgXY] - x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {$farthest <= $clock_wide_reach * $dbu} continue
        assign_ndr -ndr clock_wide -net [$net getName]
        incr widened
    }
    puts "cts: $widened tree nets longer than $clock_wide_reach um get wide wires"
}

# Keep the macro tree as it stands
set nets [list $macro_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set_dont_touch [get_nets [escape [$net getName]]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [escape [$inst getName]]]
        lappend nets [[$inst findITerm Y] getNet]
    }
}

# Keep each macro's own gate and its wire to the macro
dict for {name gate} $macro_gates {
    set_dont_touch [get_cells [escape [$gate getName]]]
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal]} { set_dont_touch [get_nets [escape [[$term getNet] getName]]] }
    }
}
global_connect
detailed_placement

# Time the paths against the built tree
# Port budgets count from the mean arrival at the registers, which the
# constraints read once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free scan_en for the repairs
# Functional mode holds scan_en low, so its tree is constant and no repair
# sees it. Shift mode times it as an input whose earliest arrival is the
# mean clock arrival, so the repairs below get that arrival too, and the
# case analysis is set again before the reports.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival $clock_main] -min 0 [get_ports scan_en]

# Buffer scan_en by its pin
# buffer_ports leaves out inputs under case analysis, so the tree that
# placement built hangs on the port net itself.
set scan_port_net [get_nets [get_name [get_property [get_ports scan_en] net]]]
set pin_box [[$block findBTerm scan_en] getBBox]
set scan_port_location [list \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([[$block getCoreArea] yMin] + $clock_root_rows * $row_height) / double([$block getDbUnitsPerMicron])}]]
set scan_port_cell [insert_buffer -net $scan_port_net -buffer_cell $scan_port_buffer -location $scan_port_location \
    -buffer_name scan_en_port -net_name scan_en_port]
detailed_placement

# Repair slew and load, the scan_en tree included
estimate_parasitics -placement
repair_design

# Find the worst hold of the scan_en paths at either corner
proc scan_enable_hold {} {
    set slacks [lmap path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} { error "cts: no timed path from scan_en" }
    tcl::mathfunc::min {*}$slacks
}

# Delay the scan_en tree behind its port buffer until every end holds
set scan_tree_net [get_property [get_pins -of_objects $scan_port_cell -filter "direction == output"] net]
set scan_cells [list $scan_port_cell]
for {set count 0} {[set slack [scan_enable_hold]] < $scan_hold_margin} {incr count} {
    if {$count >= $scan_delay_most} { error "cts: scan_en holds by only $slack ps after $count delay cells" }
    lappend scan_cells [insert_buffer -net $scan_tree_net -buffer_cell $scan_delay_cell \
        -buffer_name scan_en_delay_$count -net_name scan_en_delay_$count]
    estimate_parasitics -placement
}
set_dont_touch $scan_cells
puts [format "cts: scan_en delayed by %d cells, hold %.1f ps at its worst end" $count $slack]

# Repair setup, then hold with a margin at both corners
# The feed-throughs that the settings name stand as setup repair leaves
# them, since hold repair would pad them for a hold that the sign-off
# does not ask.
repair_timing -setup -setup_margin $setup_margin
if {[info exists feedthroughs]} {
    set kept [keep_feedthroughs $feedthroughs]
    puts "cts: [llength $kept] feed-through cells kept, [join $kept {, }]"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
puts [format "cts: scan_en holds by %.1f ps after repair" [scan_enable_hold]]

# Keep the scan_en tree as it stands
# Later stages time functional mode alone, where the tree is constant, and
# their repairs would buffer it for load without seeing its slew.
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set_dont_touch [get_nets [escape [$net getName]]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [escape [$inst getName]]]
        incr kept
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "cts: scan_en tree of $kept buffers kept"
set_case_analysis 0 [get_ports scan_en]

# Report the tree and the timing at both corners
estimate_parasitics -placement
report_stage cts
report_clocks cts
check_stage cts

write_db $out/cts.odb
write_def $out/cts.def
