# LEF abstract of the block

source flow/views.tcl
set lef $::env(LEF)

read_db $::env(OUT)/final.odb
set block [ord::get_db_block]

# Add supply pins on the M9 straps
# The grid is fed from bumps and the database has no supply pins, so each
# net gets one pin with a shape on every M9 strap, in this session only.
set supply_layer M9
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "abstract: no supply net $name" }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {!$straps} { error "abstract: $name has no strap on $supply_layer" }
    $pin setPlacementStatus FIRM
    puts "abstract: $name pin on $straps $supply_layer straps"
}

# Write the abstract
# Every layer in use is blocked over the whole die. The shapes themselves
# would give an abstract of several megabytes with the cells' implant layers.
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: wrote $lef, [llength [$block getBTerms]] pins, die [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um"
