# Crozon-CPR metal change: the patch mapped to the spare cells' masters
# Usage: gatesyn tools/eco_map.tcl PATCH.v NETLIST.v MASTER...

lassign $argv patch netlist
set masters [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner's LVT views, the spares' flavor
read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# Bar every cell but the spares' masters
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $masters} { lappend barred $name }
}
set_dont_use $barred
puts "eco_map: [llength $masters] masters free, [llength $barred] barred"

read_rtl -top eco_patch $patch
synthesize -goal area
report_cell_usage -flat
write_netlist -flat $netlist
