name,figure,value
tcc_slice,bench_bist_cycles,5121
tcc_slice,bench_cycles,2848
tcc_slice,bench_latency_cycles,11
tcc_slice,bench_max_eow_count,7
tcc_slice,bench_rate16_four_nets_per_cycle,4
tcc_slice,bench_rate16_nets_per_cycle,4.995
tcc_slice,bench_rate32_nets_per_cycle,4
tcc_slice,bench_steady_from_ns,630.7
tcc_slice,bench_steady_to_ns,2507.4
tcc_slice,bench_workload_nets_per_cycle,2.909
tcc_slice,bench_workload_words_per_cycle,1
tcc_slice,cell_area_um2,5436.05
tcc_slice,core_area_um2,21656.3
tcc_slice,die_area_um2,23186.8
tcc_slice,excepted_endpoints,16
tcc_slice,exceptions,9
tcc_slice,hold_slack_ns,0.011281
tcc_slice,period_ns,0.889
tcc_slice,power_mw,57.021
tcc_slice,setup_slack_ns,0.016831
tcc_slice,synth_cells,37902
tcc_slice,timed_endpoints,26986
tcc_slice,wire_length_um,307322
tcc_top,bench_nets_per_cycle,16
tcc_top,bench_nets_per_cycle_at_16_bits,15.9377
tcc_top,bench_nets_per_cycle_slice_at_32_bits,16
tcc_top,bench_nets_per_cycle_slice_at_40_bits,12.7651
tcc_top,bench_peak_end_ns,34199.8
tcc_top,bench_peak_start_ns,31532.8
tcc_top,bench_record_bits_per_net,14.9885
tcc_top,cell_area_um2,13562.3
tcc_top,core_area_um2,135070
tcc_top,die_area_um2,137560
tcc_top,excepted_endpoints,658
tcc_top,exceptions,22
tcc_top,hold_slack_ns,0.001095
tcc_top,max_delays_ns,8.27903
tcc_top,period_ns,0.889
tcc_top,power_mw,324.823
tcc_top,setup_slack_ns,0.00331
tcc_top,synth_cells,70821
tcc_top,timed_endpoints,149947
tcc_top,wire_length_um,813646
tcc_top_eco,bench_nets_per_cycle,16
tcc_top_eco,bench_nets_per_cycle_at_16_bits,15.9377
tcc_top_eco,bench_nets_per_cycle_slice_at_32_bits,16
tcc_top_eco,bench_nets_per_cycle_slice_at_40_bits,12.79
tcc_top_eco,bench_peak_end_ns,34220.3
tcc_top_eco,bench_peak_start_ns,31553.3
tcc_top_eco,bench_record_bits_per_net,15.0317
tcc_top_eco,cell_area_um2,13567.7
tcc_top_eco,core_area_um2,135070
tcc_top_eco,die_area_um2,137560
tcc_top_eco,excepted_endpoints,658
tcc_top_eco,exceptions,22
tcc_top_eco,hold_slack_ns,0.004103
tcc_top_eco,max_delays_ns,8.27903
tcc_top_eco,period_ns,0.889
tcc_top_eco,power_mw,324.888
tcc_top_eco,setup_slack_ns,0.002093
tcc_top_eco,synth_cells,71426
tcc_top_eco,timed_endpoints,150003
tcc_top_eco,wire_length_um,813750
