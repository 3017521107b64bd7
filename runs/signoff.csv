name,figure,value
tlt_bank,cell_area_um2,4791.82
tlt_bank,core_area_um2,14329.3
tlt_bank,die_area_um2,14403.1
tlt_bank,excepted_endpoints,16
tlt_bank,exceptions,4
tlt_bank,hold_slack_ns,0.002117
tlt_bank,period_ns,0.909
tlt_bank,power_mw,24.6401
tlt_bank,setup_slack_ns,0.072113
tlt_bank,synth_cells,21509
tlt_bank,timed_endpoints,32018
tlt_bank,wire_length_um,257440
tlt_bank_1250,cell_area_um2,4900.51
tlt_bank_1250,core_area_um2,14346.3
tlt_bank_1250,die_area_um2,14420.2
tlt_bank_1250,excepted_endpoints,16
tlt_bank_1250,exceptions,4
tlt_bank_1250,hold_slack_ns,0.000641
tlt_bank_1250,period_ns,0.8
tlt_bank_1250,power_mw,27.9686
tlt_bank_1250,setup_slack_ns,0.0498
tlt_bank_1250,synth_cells,21592
tlt_bank_1250,timed_endpoints,32018
tlt_bank_1250,wire_length_um,254512
tlt_top,bench_aligned_store_bits_per_cycle,512
tlt_top,bench_compute_bits_per_cycle,512
tlt_top,bench_cycles,2177
tlt_top,bench_load_latency_cycles,7
tlt_top,bench_partial_store_bits_per_cycle,260
tlt_top,bench_render_writes_per_100_cycles,100
tlt_top,bench_switch_cycles,282
tlt_top,bench_window_end_ns,1169
tlt_top,bench_window_start_ns,937
tlt_top,cell_area_um2,5668.66
tlt_top,core_area_um2,50784.6
tlt_top,die_area_um2,181653
tlt_top,excepted_endpoints,466
tlt_top,exceptions,10
tlt_top,hold_slack_ns,0.001267
tlt_top,max_delays_ns,0.909
tlt_top,period_ns,0.909
tlt_top,power_mw,310.742
tlt_top,setup_slack_ns,0.094044
tlt_top,synth_cells,23702
tlt_top,timed_endpoints,40710
tlt_top,wire_length_um,1.73348e+06
tlt_top_1250,bench_aligned_store_bits_per_cycle,512
tlt_top_1250,bench_compute_bits_per_cycle,512
tlt_top_1250,bench_cycles,16391
tlt_top_1250,bench_load_latency_cycles,7
tlt_top_1250,bench_partial_store_bits_per_cycle,260
tlt_top_1250,bench_render_writes_per_100_cycles,100
tlt_top_1250,bench_switch_cycles,298
tlt_top_1250,bench_window_end_ns,1027
tlt_top_1250,bench_window_start_ns,823
tlt_top_1250,cell_area_um2,6113.8
tlt_top_1250,core_area_um2,50780
tlt_top_1250,die_area_um2,181636
tlt_top_1250,excepted_endpoints,490
tlt_top_1250,exceptions,10
tlt_top_1250,hold_slack_ns,0.00802
tlt_top_1250,max_delays_ns,10.8
tlt_top_1250,period_ns,0.8
tlt_top_1250,power_mw,238.719
tlt_top_1250,setup_slack_ns,0.003913
tlt_top_1250,synth_cells,23675
tlt_top_1250,timed_endpoints,40802
tlt_top_1250,wire_length_um,1.75833e+06
tlt_top_eco1,bench_aligned_store_bits_per_cycle,512
tlt_top_eco1,bench_compute_bits_per_cycle,512
tlt_top_eco1,bench_cycles,16327
tlt_top_eco1,bench_load_latency_cycles,7
tlt_top_eco1,bench_partial_store_bits_per_cycle,260
tlt_top_eco1,bench_render_writes_per_100_cycles,100
tlt_top_eco1,bench_switch_cycles,295
tlt_top_eco1,bench_window_end_ns,1164
tlt_top_eco1,bench_window_start_ns,932
tlt_top_eco1,cell_area_um2,5713.04
tlt_top_eco1,core_area_um2,50766.4
tlt_top_eco1,die_area_um2,181587
tlt_top_eco1,excepted_endpoints,490
tlt_top_eco1,exceptions,10
tlt_top_eco1,hold_slack_ns,0.005071
tlt_top_eco1,max_delays_ns,0.909
tlt_top_eco1,period_ns,0.909
tlt_top_eco1,power_mw,209.959
tlt_top_eco1,setup_slack_ns,0.033256
tlt_top_eco1,synth_cells,23653
tlt_top_eco1,timed_endpoints,40744
tlt_top_eco1,wire_length_um,1.75058e+06
