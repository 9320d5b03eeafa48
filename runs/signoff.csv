name,figure,value
crowley,bench_format_change_cycles,1040
crowley,bench_frame_cycles,1040
crowley,bench_stretch_cycles_r2,528
crowley,bench_stretch_cycles_r2_16ch,1040
crowley,bench_stretch_cycles_r4,1040
crowley,bench_virus_end_ns,154576
crowley,bench_virus_start_ns,54569
crowley,cell_area_um2,1.41502e+06
crowley,core_area_um2,4.33032e+06
crowley,die_area_um2,7.9132e+06
crowley,excepted_endpoints,680
crowley,exceptions,31
crowley,hold_slack_ns,0.056105
crowley,max_delays_ns,23
crowley,period_ns,8.695
crowley,power_mw,118.172
crowley,setup_slack_ns,0.03472
crowley,synth_cells,48393
crowley,timed_endpoints,109164
crowley,wire_length_um,6.28686e+06
