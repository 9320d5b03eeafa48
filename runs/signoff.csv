name,figure,value
crowley,bench_format_change_cycles,1040
crowley,bench_frame_cycles,1040
crowley,bench_stretch_cycles_r2,528
crowley,bench_stretch_cycles_r2_16ch,1040
crowley,bench_stretch_cycles_r4,1040
crowley,bench_virus_end_ns,154576
crowley,bench_virus_start_ns,54569
crowley,cell_area_um2,1.34189e+06
crowley,core_area_um2,4.32625e+06
crowley,die_area_um2,7.917e+06
crowley,excepted_endpoints,660
crowley,exceptions,29
crowley,hold_slack_ns,-0.090629
crowley,max_delays_ns,23
crowley,period_ns,8.695
crowley,power_mw,116.994
crowley,setup_slack_ns,-2.18084
crowley,synth_cells,46683
crowley,timed_endpoints,101301
crowley,wire_length_um,9.11317e+06
