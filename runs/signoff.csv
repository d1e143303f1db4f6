name,figure,value
nbldpc,bench_frame_cycles,2454
nbldpc,bench_iteration_cycles,1152
nbldpc,cell_area_um2,7009.16
nbldpc,core_area_um2,25119.2
nbldpc,die_area_um2,25924
nbldpc,excepted_endpoints,340
nbldpc,exceptions,11
nbldpc,hold_slack_ns,0.013664
nbldpc,max_delays_ns,13.441
nbldpc,period_ns,0.941
nbldpc,power_mw,83.9368
nbldpc,setup_slack_ns,0.028721
nbldpc,synth_cells,45292
nbldpc,timed_endpoints,27169
nbldpc,wire_length_um,448505
