name,figure,value
crozon,bench_frame_cycles,8565
crozon,bench_input_stall_cycles,0
crozon,bench_peak_from_ns,19123
crozon,bench_peak_to_ns,23428
crozon,bench_turnaround_cycles,33
crozon,cell_area_um2,16221.8
crozon,core_area_um2,55432
crozon,die_area_um2,57484.9
crozon,excepted_endpoints,0
crozon,exceptions,1
crozon,hold_slack_ns,0.004554
crozon,period_ns,1
crozon,power_mw,175.616
crozon,setup_slack_ns,0.016471
crozon,synth_cells,93032
crozon,timed_endpoints,90597
crozon,wire_length_um,958533
