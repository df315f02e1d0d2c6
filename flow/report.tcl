# Stage reports

proc report_stage {stage} {
    global out
    set file $out/${stage}_timing.rpt
    report_wns -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
    report_design_area >> $file
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    puts "$stage: WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
    puts "$stage: $cells cells, [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT"
    puts "$stage: report in $file"
}
