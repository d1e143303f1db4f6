name,figure,value
nbldpc,bench_frame_cycles,2454
nbldpc,bench_iteration_cycles,1152
nbldpc,cell_area_um2,6912.92
nbldpc,core_area_um2,25119.2
nbldpc,die_area_um2,25924
nbldpc,excepted_endpoints,340
nbldpc,exceptions,11
nbldpc,hold_slack_ns,0.013275
nbldpc,max_delays_ns,13.441
nbldpc,period_ns,0.941
nbldpc,power_mw,83.3794
nbldpc,setup_slack_ns,0.017099
nbldpc,synth_cells,45292
nbldpc,timed_endpoints,27169
nbldpc,wire_length_um,444904
