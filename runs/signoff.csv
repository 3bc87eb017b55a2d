name,figure,value
precoder_node,bench_loaded_sweep_cycles,2177
precoder_node,bench_random_ready_vector_cycles,115.4
precoder_node,bench_sweep_cycles,146
precoder_node,bench_vector_cycles,64
precoder_node,cell_area_um2,8996.2
precoder_node,core_area_um2,27785.8
precoder_node,die_area_um2,28656.6
precoder_node,excepted_endpoints,388
precoder_node,exceptions,14
precoder_node,hold_slack_ns,0.003317
precoder_node,max_delays_ns,1
precoder_node,period_ns,1
precoder_node,power_mw,95.671
precoder_node,setup_slack_ns,0.026546
precoder_node,synth_cells,52920
precoder_node,timed_endpoints,50980
precoder_node,wire_length_um,476622
precoder_node_eco,bench_loaded_sweep_cycles,2177
precoder_node_eco,bench_random_ready_vector_cycles,115.4
precoder_node_eco,bench_sweep_cycles,146
precoder_node_eco,bench_vector_cycles,64
precoder_node_eco,cell_area_um2,9039.95
precoder_node_eco,core_area_um2,27785.8
precoder_node_eco,die_area_um2,28656.6
precoder_node_eco,excepted_endpoints,388
precoder_node_eco,exceptions,14
precoder_node_eco,hold_slack_ns,0.00442
precoder_node_eco,max_delays_ns,1
precoder_node_eco,period_ns,1
precoder_node_eco,power_mw,95.6755
precoder_node_eco,setup_slack_ns,0.025096
precoder_node_eco,synth_cells,52914
precoder_node_eco,timed_endpoints,50960
precoder_node_eco,wire_length_um,477822
