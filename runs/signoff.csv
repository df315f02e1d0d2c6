name,figure,value
crozon,bench_frame_cycles,8565
crozon,bench_input_stall_cycles,0
crozon,bench_peak_from_ns,19123
crozon,bench_peak_to_ns,23428
crozon,bench_turnaround_cycles,33
crozon,cell_area_um2,16707.5
crozon,core_area_um2,55432
crozon,die_area_um2,57484.9
crozon,excepted_endpoints,0
crozon,exceptions,1
crozon,hold_slack_ns,0.005617
crozon,period_ns,1
crozon,power_mw,179.353
crozon,setup_slack_ns,0.01338
crozon,synth_cells,94844
crozon,timed_endpoints,92297
crozon,wire_length_um,977555
crozon_bypass,bench_frame_cycles,8565
crozon_bypass,bench_input_stall_cycles,0
crozon_bypass,bench_peak_from_ns,19123
crozon_bypass,bench_peak_to_ns,23428
crozon_bypass,bench_turnaround_cycles,33
crozon_bypass,cell_area_um2,16709.1
crozon_bypass,core_area_um2,55432
crozon_bypass,die_area_um2,57484.9
crozon_bypass,excepted_endpoints,0
crozon_bypass,exceptions,1
crozon_bypass,hold_slack_ns,0.005617
crozon_bypass,period_ns,1
crozon_bypass,power_mw,179.357
crozon_bypass,setup_slack_ns,0.013302
crozon_bypass,synth_cells,94538
crozon_bypass,timed_endpoints,92322
crozon_bypass,wire_length_um,980485
crozon_fast,bench_frame_cycles,8565
crozon_fast,bench_input_stall_cycles,0
crozon_fast,bench_peak_from_ns,17364
crozon_fast,bench_peak_to_ns,21273
crozon_fast,bench_turnaround_cycles,33
crozon_fast,cell_area_um2,17094.3
crozon_fast,core_area_um2,55432
crozon_fast,die_area_um2,57484.9
crozon_fast,excepted_endpoints,0
crozon_fast,exceptions,1
crozon_fast,hold_slack_ns,0.008532
crozon_fast,period_ns,0.909
crozon_fast,power_mw,143.866
crozon_fast,setup_slack_ns,0.010372
crozon_fast,synth_cells,95203
crozon_fast,timed_endpoints,92454
crozon_fast,wire_length_um,971934
crozon_fast_metal,bench_frame_cycles,8565
crozon_fast_metal,bench_input_stall_cycles,0
crozon_fast_metal,bench_peak_from_ns,17364
crozon_fast_metal,bench_peak_to_ns,21273
crozon_fast_metal,bench_turnaround_cycles,33
crozon_fast_metal,cell_area_um2,17271.6
crozon_fast_metal,core_area_um2,55432
crozon_fast_metal,die_area_um2,57484.9
crozon_fast_metal,excepted_endpoints,0
crozon_fast_metal,exceptions,1
crozon_fast_metal,hold_slack_ns,0.00774
crozon_fast_metal,period_ns,0.909
crozon_fast_metal,power_mw,143.631
crozon_fast_metal,setup_slack_ns,0.011935
crozon_fast_metal,synth_cells,95276
crozon_fast_metal,timed_endpoints,92454
crozon_fast_metal,wire_length_um,969815
crozon_fast_spares,bench_frame_cycles,8565
crozon_fast_spares,bench_input_stall_cycles,0
crozon_fast_spares,bench_peak_from_ns,17364
crozon_fast_spares,bench_peak_to_ns,21273
crozon_fast_spares,bench_turnaround_cycles,33
crozon_fast_spares,cell_area_um2,17271.6
crozon_fast_spares,core_area_um2,55432
crozon_fast_spares,die_area_um2,57484.9
crozon_fast_spares,excepted_endpoints,0
crozon_fast_spares,exceptions,1
crozon_fast_spares,hold_slack_ns,0.00774
crozon_fast_spares,period_ns,0.909
crozon_fast_spares,power_mw,143.631
crozon_fast_spares,setup_slack_ns,0.011935
crozon_fast_spares,synth_cells,95203
crozon_fast_spares,timed_endpoints,92454
crozon_fast_spares,wire_length_um,969673
crozon_low_power,bench_frame_cycles,8565
crozon_low_power,bench_input_stall_cycles,0
crozon_low_power,bench_peak_from_ns,19123
crozon_low_power,bench_peak_to_ns,23428
crozon_low_power,bench_turnaround_cycles,33
crozon_low_power,cell_area_um2,17000.9
crozon_low_power,core_area_um2,55432
crozon_low_power,die_area_um2,57484.9
crozon_low_power,excepted_endpoints,0
crozon_low_power,exceptions,1
crozon_low_power,hold_slack_ns,0.008204
crozon_low_power,period_ns,1
crozon_low_power,power_mw,137.945
crozon_low_power,setup_slack_ns,0.020589
crozon_low_power,synth_cells,91307
crozon_low_power,timed_endpoints,92454
crozon_low_power,wire_length_um,1.02207e+06
