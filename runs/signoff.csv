name,figure,value
tlt_bank,cell_area_um2,4779.82
tlt_bank,core_area_um2,14351.9
tlt_bank,die_area_um2,14425.9
tlt_bank,excepted_endpoints,16
tlt_bank,exceptions,4
tlt_bank,hold_slack_ns,0.000654
tlt_bank,period_ns,0.909
tlt_bank,power_mw,35.8631
tlt_bank,setup_slack_ns,0.104572
tlt_bank,synth_cells,21716
tlt_bank,timed_endpoints,32018
tlt_bank,wire_length_um,251852
tlt_top,bench_aligned_store_bits_per_cycle,512
tlt_top,bench_compute_bits_per_cycle,512
tlt_top,bench_cycles,2177
tlt_top,bench_load_latency_cycles,7
tlt_top,bench_partial_store_bits_per_cycle,260
tlt_top,bench_render_writes_per_100_cycles,100
tlt_top,bench_switch_cycles,282
tlt_top,bench_window_end_ns,1169
tlt_top,bench_window_start_ns,937
tlt_top,cell_area_um2,5904.36
tlt_top,core_area_um2,50784.6
tlt_top,die_area_um2,181653
tlt_top,excepted_endpoints,466
tlt_top,exceptions,10
tlt_top,hold_slack_ns,0.004131
tlt_top,max_delays_ns,0.909
tlt_top,period_ns,0.909
tlt_top,power_mw,269.471
tlt_top,setup_slack_ns,0.066747
tlt_top,synth_cells,23687
tlt_top,timed_endpoints,40626
tlt_top,wire_length_um,1.76374e+06
