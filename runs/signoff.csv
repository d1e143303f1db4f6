name,figure,value
nbldpc,bench_frame_cycles,2454
nbldpc,bench_iteration_cycles,1152
nbldpc,cell_area_um2,7054.29
nbldpc,core_area_um2,25133.7
nbldpc,die_area_um2,25938.9
nbldpc,excepted_endpoints,710
nbldpc,exceptions,11
nbldpc,hold_slack_ns,0.01341
nbldpc,max_delays_ns,13.441
nbldpc,period_ns,0.941
nbldpc,power_mw,84.9837
nbldpc,setup_slack_ns,0.044972
nbldpc,synth_cells,45067
nbldpc,timed_endpoints,26909
nbldpc,wire_length_um,439828
nbldpc_pair,cell_area_um2,161.546
nbldpc_pair,core_area_um2,62025.5
nbldpc_pair,die_area_um2,63516.7
nbldpc_pair,excepted_endpoints,2
nbldpc_pair,exceptions,7
nbldpc_pair,hold_slack_ns,0.026194
nbldpc_pair,max_delays_ns,0.941
nbldpc_pair,period_ns,0.941
nbldpc_pair,power_mw,167.884
nbldpc_pair,setup_slack_ns,-0.155961
nbldpc_pair,synth_cells,2
nbldpc_pair,timed_endpoints,948
nbldpc_pair,wire_length_um,8097.05
