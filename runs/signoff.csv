name,figure,value
nbldpc,bench_frame_cycles,2454
nbldpc,bench_iteration_cycles,1152
nbldpc,cell_area_um2,7004.86
nbldpc,core_area_um2,25133.7
nbldpc,die_area_um2,25938.9
nbldpc,excepted_endpoints,710
nbldpc,exceptions,11
nbldpc,hold_slack_ns,0.012586
nbldpc,max_delays_ns,13.441
nbldpc,period_ns,0.941
nbldpc,power_mw,84.9317
nbldpc,setup_slack_ns,0.045616
nbldpc,synth_cells,45067
nbldpc,timed_endpoints,26909
nbldpc,wire_length_um,441613
nbldpc_g1200,bench_frame_cycles,2454
nbldpc_g1200,bench_iteration_cycles,1152
nbldpc_g1200,cell_area_um2,7018.81
nbldpc_g1200,core_area_um2,25133.7
nbldpc_g1200,die_area_um2,25938.9
nbldpc_g1200,excepted_endpoints,710
nbldpc_g1200,exceptions,11
nbldpc_g1200,hold_slack_ns,0.013007
nbldpc_g1200,max_delays_ns,13.333
nbldpc_g1200,period_ns,0.833
nbldpc_g1200,power_mw,94.1101
nbldpc_g1200,setup_slack_ns,0.008258
nbldpc_g1200,synth_cells,45067
nbldpc_g1200,timed_endpoints,26909
nbldpc_g1200,wire_length_um,441739
nbldpc_g1200_pair,cell_area_um2,52.7942
nbldpc_g1200_pair,core_area_um2,55641.9
nbldpc_g1200_pair,die_area_um2,57104.6
nbldpc_g1200_pair,excepted_endpoints,2
nbldpc_g1200_pair,exceptions,7
nbldpc_g1200_pair,hold_slack_ns,-0.207896
nbldpc_g1200_pair,max_delays_ns,0.833
nbldpc_g1200_pair,period_ns,0.833
nbldpc_g1200_pair,power_mw,188.323
nbldpc_g1200_pair,setup_slack_ns,-0.25089
nbldpc_g1200_pair,synth_cells,2
nbldpc_g1200_pair,timed_endpoints,948
nbldpc_g1200_pair,wire_length_um,5213.88
nbldpc_pair,cell_area_um2,52.5609
nbldpc_pair,core_area_um2,55641.9
nbldpc_pair,die_area_um2,57104.6
nbldpc_pair,excepted_endpoints,2
nbldpc_pair,exceptions,7
nbldpc_pair,hold_slack_ns,-0.215
nbldpc_pair,max_delays_ns,0.941
nbldpc_pair,period_ns,0.941
nbldpc_pair,power_mw,169.953
nbldpc_pair,setup_slack_ns,-0.163391
nbldpc_pair,synth_cells,2
nbldpc_pair,timed_endpoints,948
nbldpc_pair,wire_length_um,5214.86
nbldpc_rev2,bench_frame_cycles,2454
nbldpc_rev2,bench_iteration_cycles,1152
nbldpc_rev2,cell_area_um2,7067.84
nbldpc_rev2,core_area_um2,25133.7
nbldpc_rev2,die_area_um2,25938.9
nbldpc_rev2,excepted_endpoints,746
nbldpc_rev2,exceptions,11
nbldpc_rev2,hold_slack_ns,0.00693
nbldpc_rev2,max_delays_ns,13.441
nbldpc_rev2,period_ns,0.941
nbldpc_rev2,power_mw,84.9665
nbldpc_rev2,setup_slack_ns,0.04565
nbldpc_rev2,synth_cells,45139
nbldpc_rev2,timed_endpoints,27017
nbldpc_rev2,wire_length_um,442891
nbldpc_rev2_pair,cell_area_um2,52.5609
nbldpc_rev2_pair,core_area_um2,55641.9
nbldpc_rev2_pair,die_area_um2,57104.6
nbldpc_rev2_pair,excepted_endpoints,2
nbldpc_rev2_pair,exceptions,7
nbldpc_rev2_pair,hold_slack_ns,-0.215481
nbldpc_rev2_pair,max_delays_ns,0.941
nbldpc_rev2_pair,period_ns,0.941
nbldpc_rev2_pair,power_mw,170.023
nbldpc_rev2_pair,setup_slack_ns,-0.165783
nbldpc_rev2_pair,synth_cells,2
nbldpc_rev2_pair,timed_endpoints,948
nbldpc_rev2_pair,wire_length_um,5212.98
nbldpc_rev3,bench_frame_cycles,2454
nbldpc_rev3,bench_iteration_cycles,1152
nbldpc_rev3,cell_area_um2,7067.84
nbldpc_rev3,core_area_um2,25133.7
nbldpc_rev3,die_area_um2,25938.9
nbldpc_rev3,excepted_endpoints,750
nbldpc_rev3,exceptions,11
nbldpc_rev3,hold_slack_ns,0.006782
nbldpc_rev3,max_delays_ns,13.441
nbldpc_rev3,period_ns,0.941
nbldpc_rev3,power_mw,84.9897
nbldpc_rev3,setup_slack_ns,0.045647
nbldpc_rev3,synth_cells,45450
nbldpc_rev3,timed_endpoints,27041
nbldpc_rev3,wire_length_um,446012
nbldpc_rev3_pair,cell_area_um2,52.663
nbldpc_rev3_pair,core_area_um2,55641.9
nbldpc_rev3_pair,die_area_um2,57104.6
nbldpc_rev3_pair,excepted_endpoints,2
nbldpc_rev3_pair,exceptions,7
nbldpc_rev3_pair,hold_slack_ns,-0.217743
nbldpc_rev3_pair,max_delays_ns,0.941
nbldpc_rev3_pair,period_ns,0.941
nbldpc_rev3_pair,power_mw,170.069
nbldpc_rev3_pair,setup_slack_ns,-0.172717
nbldpc_rev3_pair,synth_cells,2
nbldpc_rev3_pair,timed_endpoints,964
nbldpc_rev3_pair,wire_length_um,5217.38
nbldpc_strip,bench_frame_cycles,2454
nbldpc_strip,bench_iteration_cycles,1152
nbldpc_strip,cell_area_um2,7233.62
nbldpc_strip,core_area_um2,25204.7
nbldpc_strip,die_area_um2,26066.7
nbldpc_strip,die_aspect,3.92053
nbldpc_strip,excepted_endpoints,750
nbldpc_strip,exceptions,11
nbldpc_strip,hold_slack_ns,0.013135
nbldpc_strip,max_delays_ns,13.441
nbldpc_strip,period_ns,0.941
nbldpc_strip,power_mw,106.371
nbldpc_strip,setup_slack_ns,0.031654
nbldpc_strip,synth_cells,45170
nbldpc_strip,timed_endpoints,27121
nbldpc_strip,wire_length_um,498141
nbldpc_strip_pair,cell_area_um2,53.4065
nbldpc_strip_pair,core_area_um2,56109.9
nbldpc_strip_pair,die_area_um2,57707.8
nbldpc_strip_pair,excepted_endpoints,2
nbldpc_strip_pair,exceptions,7
nbldpc_strip_pair,hold_slack_ns,-0.227877
nbldpc_strip_pair,max_delays_ns,0.941
nbldpc_strip_pair,period_ns,0.941
nbldpc_strip_pair,power_mw,212.838
nbldpc_strip_pair,setup_slack_ns,-0.205644
nbldpc_strip_pair,synth_cells,2
nbldpc_strip_pair,timed_endpoints,964
nbldpc_strip_pair,wire_length_um,5092.51
