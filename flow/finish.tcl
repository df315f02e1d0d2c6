# Final stage

source scripts/corner_views.tcl
source flow/checks.tcl
source flow/report.tcl
source scripts/backend.tcl
set out $::env(OUT)

read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Check the layout that is handed off
check_placement
set antennas [check_antennas -report_file $out/final_antenna.rpt]
puts "finish: $antennas antenna violations"
check_stage finish

# Write the database, the DEF and the netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Stream the layout with the kit's cells
set gds_files [lmap flavor $vt_flavors { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavor }]
exec klayout -zz -r scripts/merge_gds.py \
    -rd top=$::env(BLOCK) -rd design_def=$out/final.def -rd out=$out/final.gds \
    -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cells=[join $gds_files] -rd blocks=[join [lmap lef $macro_lefs { file rootname [file tail $lef] }]] \
    >@ stdout 2>@ stderr

# Report timing on the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} { read_spef -corner $corner $out/final.spef }
report_stage final
report_clocks final
