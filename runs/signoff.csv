name,figure,value
teq_partition,bench_cycles,3740
teq_partition,bench_decoder_idle_cycles,271
teq_partition,bench_net_symbols_per_cycle,6.99
teq_partition,bench_pass2_stall_cycles,112
teq_partition,bench_sample_wait_cycles,224
teq_partition,bench_turnaround_cycles,18
teq_partition,cell_area_um2,7398.26
teq_partition,core_area_um2,15411.9
teq_partition,die_area_um2,15411.9
teq_partition,excepted_endpoints,0
teq_partition,exceptions,1
teq_partition,hold_slack_ns,0.011692
teq_partition,period_ns,0.888
teq_partition,power_mw,35.9206
teq_partition,setup_slack_ns,0.035319
teq_partition,synth_cells,40234
teq_partition,timed_endpoints,37826
teq_partition,wire_length_um,243212
zigzag_teq,bench_cycles,3740
zigzag_teq,bench_decoder_idle_cycles,271
zigzag_teq,bench_net_symbols_per_cycle,6.99
zigzag_teq,bench_pass2_stall_cycles,112
zigzag_teq,bench_sample_wait_cycles,224
zigzag_teq,bench_turnaround_cycles,18
zigzag_teq,cell_area_um2,9155.61
zigzag_teq,core_area_um2,31681.8
zigzag_teq,die_area_um2,159817
zigzag_teq,excepted_endpoints,4
zigzag_teq,exceptions,3
zigzag_teq,hold_slack_ns,0.001029
zigzag_teq,max_delays_ns,0.888
zigzag_teq,period_ns,0.888
zigzag_teq,power_mw,308.324
zigzag_teq,setup_slack_ns,0.028024
zigzag_teq,synth_cells,42913
zigzag_teq,timed_endpoints,55030
zigzag_teq,top_power_mw,20.9588
zigzag_teq,wire_length_um,801478
zigzag_teq_eco,bench_cycles,3740
zigzag_teq_eco,bench_decoder_idle_cycles,271
zigzag_teq_eco,bench_net_symbols_per_cycle,6.99
zigzag_teq_eco,bench_pass2_stall_cycles,112
zigzag_teq_eco,bench_sample_wait_cycles,224
zigzag_teq_eco,bench_turnaround_cycles,18
zigzag_teq_eco,cell_area_um2,10209.8
zigzag_teq_eco,core_area_um2,31681.8
zigzag_teq_eco,die_area_um2,159817
zigzag_teq_eco,excepted_endpoints,4
zigzag_teq_eco,exceptions,3
zigzag_teq_eco,hold_slack_ns,0.009505
zigzag_teq_eco,max_delays_ns,0.888
zigzag_teq_eco,period_ns,0.888
zigzag_teq_eco,power_mw,308.973
zigzag_teq_eco,setup_slack_ns,0.009952
zigzag_teq_eco,synth_cells,42698
zigzag_teq_eco,timed_endpoints,55006
zigzag_teq_eco,wire_length_um,824882
