name,figure,value
kingpost,bench_cycles,9409
kingpost,bench_harvest_bits_per_cycle,64
kingpost,bench_mark_commit_cycles_max,6
kingpost,bench_marks_per_kcycle,2261
kingpost,bench_mbist_cycles,2565
kingpost,bench_merge_bubbles,0
kingpost,bench_post_pass_cycles_max,4
kingpost,cell_area_um2,11368.1
kingpost,core_area_um2,34876.3
kingpost,die_area_um2,36582
kingpost,excepted_endpoints,14008
kingpost,exceptions,17
kingpost,hold_slack_ns,0.00267
kingpost,max_delays_ns,1
kingpost,period_ns,1
kingpost,power_mw,102.132
kingpost,setup_slack_ns,0.008702
kingpost,synth_cells,70849
kingpost,timed_endpoints,98219
kingpost,wire_length_um,714290
kingpost_eco,bench_cycles,9409
kingpost_eco,bench_harvest_bits_per_cycle,64
kingpost_eco,bench_mark_commit_cycles_max,5
kingpost_eco,bench_marks_per_kcycle,2261
kingpost_eco,bench_mbist_cycles,2565
kingpost_eco,bench_merge_bubbles,0
kingpost_eco,bench_post_pass_cycles_max,4
kingpost_eco,cell_area_um2,11277.8
kingpost_eco,core_area_um2,34876.3
kingpost_eco,die_area_um2,36582
kingpost_eco,excepted_endpoints,13948
kingpost_eco,exceptions,17
kingpost_eco,hold_slack_ns,5.2e-05
kingpost_eco,max_delays_ns,1
kingpost_eco,period_ns,1
kingpost_eco,power_mw,101.747
kingpost_eco,setup_slack_ns,0.009772
kingpost_eco,synth_cells,71200
kingpost_eco,timed_endpoints,97840
kingpost_eco,wire_length_um,702205
