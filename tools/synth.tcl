# Crozon-CPR synthesis
# Usage: gatesyn tools/synth.tcl OUT_FOLDER TOP SDC RTL_FILES...

lassign $argv out top sdc
set rtl [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# Read the slow corner, LVT then SLVT, and the SRAM views last
set libs {}
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    lappend libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
}
lappend libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x256.lef \
    $platform/lef/fakeram7_128x64.lef]

# Map only to flip-flops that have a scan twin, and leave scan cells and
# latches to the flow. Clock gates come from the RTL alone, since no gating
# is inferred. The weak xp cells crowd the pin tracks.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL, as written, so that netlist and RTL pair
# register by register. This must hold from the outline freeze on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n lite_rst_n}

read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Add the layout's own margin, where the constraints folder holds one
if {[info exists ::env(SYNTH_MARGIN)] && $::env(SYNTH_MARGIN) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_MARGIN)
}

synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
