name,figure,value
crozon,bench_frame_cycles,8565
crozon,bench_input_stall_cycles,0
crozon,bench_peak_from_ns,19123
crozon,bench_peak_to_ns,23428
crozon,bench_turnaround_cycles,33
crozon,cell_area_um2,15572
crozon,core_area_um2,55432
crozon,die_area_um2,57484.9
crozon,excepted_endpoints,0
crozon,exceptions,2
crozon,hold_slack_ns,0.006628
crozon,period_ns,1
crozon,power_mw,175.06
crozon,setup_slack_ns,0.019184
crozon,synth_cells,92578
crozon,timed_endpoints,73654
crozon,wire_length_um,988974
