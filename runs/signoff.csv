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
crozon_bypass,cell_area_um2,16225.4
crozon_bypass,core_area_um2,55432
crozon_bypass,die_area_um2,57484.9
crozon_bypass,excepted_endpoints,0
crozon_bypass,exceptions,1
crozon_bypass,hold_slack_ns,0.004554
crozon_bypass,period_ns,1
crozon_bypass,power_mw,175.628
crozon_bypass,setup_slack_ns,0.016552
crozon_bypass,synth_cells,92510
crozon_bypass,timed_endpoints,90622
crozon_bypass,wire_length_um,960983
crozon_fast,bench_frame_cycles,8565
crozon_fast,bench_input_stall_cycles,0
crozon_fast,bench_peak_from_ns,17364
crozon_fast,bench_peak_to_ns,21273
crozon_fast,bench_turnaround_cycles,33
crozon_fast,cell_area_um2,16485.4
crozon_fast,core_area_um2,55432
crozon_fast,die_area_um2,57484.9
crozon_fast,excepted_endpoints,0
crozon_fast,exceptions,1
crozon_fast,hold_slack_ns,0.005104
crozon_fast,period_ns,0.909
crozon_fast,power_mw,142.654
crozon_fast,setup_slack_ns,0.016327
crozon_fast,synth_cells,92314
crozon_fast,timed_endpoints,90754
crozon_fast,wire_length_um,988991
crozon_fast_metal,bench_frame_cycles,8565
crozon_fast_metal,bench_input_stall_cycles,0
crozon_fast_metal,bench_peak_from_ns,17364
crozon_fast_metal,bench_peak_to_ns,21273
crozon_fast_metal,bench_turnaround_cycles,33
crozon_fast_metal,cell_area_um2,16990.6
crozon_fast_metal,core_area_um2,55432
crozon_fast_metal,die_area_um2,57484.9
crozon_fast_metal,excepted_endpoints,0
crozon_fast_metal,exceptions,1
crozon_fast_metal,hold_slack_ns,0.003185
crozon_fast_metal,period_ns,0.909
crozon_fast_metal,power_mw,143.543
crozon_fast_metal,setup_slack_ns,0.012243
crozon_fast_metal,synth_cells,92701
crozon_fast_metal,timed_endpoints,90754
crozon_fast_metal,wire_length_um,962133
crozon_fast_spares,bench_frame_cycles,8565
crozon_fast_spares,bench_input_stall_cycles,0
crozon_fast_spares,bench_peak_from_ns,17364
crozon_fast_spares,bench_peak_to_ns,21273
crozon_fast_spares,bench_turnaround_cycles,33
crozon_fast_spares,cell_area_um2,16990.6
crozon_fast_spares,core_area_um2,55432
crozon_fast_spares,die_area_um2,57484.9
crozon_fast_spares,excepted_endpoints,0
crozon_fast_spares,exceptions,1
crozon_fast_spares,hold_slack_ns,0.003432
crozon_fast_spares,period_ns,0.909
crozon_fast_spares,power_mw,143.543
crozon_fast_spares,setup_slack_ns,0.012549
crozon_fast_spares,synth_cells,92314
crozon_fast_spares,timed_endpoints,90754
crozon_fast_spares,wire_length_um,961955
crozon_low_power,bench_frame_cycles,8565
crozon_low_power,bench_input_stall_cycles,0
crozon_low_power,bench_peak_from_ns,19123
crozon_low_power,bench_peak_to_ns,23428
crozon_low_power,bench_turnaround_cycles,33
crozon_low_power,cell_area_um2,16167.8
crozon_low_power,core_area_um2,55432
crozon_low_power,die_area_um2,57484.9
crozon_low_power,excepted_endpoints,0
crozon_low_power,exceptions,1
crozon_low_power,hold_slack_ns,0.005495
crozon_low_power,period_ns,1
crozon_low_power,power_mw,135.649
crozon_low_power,setup_slack_ns,0.014949
crozon_low_power,synth_cells,88193
crozon_low_power,timed_endpoints,90754
crozon_low_power,wire_length_um,986617
