name,figure,value
wou,bench_beats_in_per_kcycle,1000
wou,bench_beats_out_per_kcycle,1000
wou,bench_flag_chain_link_max_edges,1
wou,bench_flag_chain_same_port_link_max_edges,2
wou,bench_flag_heavy_beats_in_per_kcycle,998
wou,bench_flag_release_max_cycles,8
wou,bench_port_pair_min_beats_in_per_kcycle,1000
wou,bench_same_stream_b_stall_cycles,0
wou,cell_area_um2,10870.1
wou,core_area_um2,27310.6
wou,die_area_um2,27310.6
wou,excepted_endpoints,171
wou,exceptions,14
wou,hold_slack_ns,0.005174
wou,max_delays_ns,6
wou,period_ns,1
wou,power_mw,80.7474
wou,setup_slack_ns,0.025362
wou,synth_cells,51818
wou,timed_endpoints,73626
wou,wire_length_um,736247
wou-eco,bench_beats_in_per_kcycle,1000
wou-eco,bench_beats_out_per_kcycle,1000
wou-eco,bench_flag_chain_link_max_edges,1
wou-eco,bench_flag_chain_same_port_link_max_edges,2
wou-eco,bench_flag_heavy_beats_in_per_kcycle,998
wou-eco,bench_flag_release_max_cycles,8
wou-eco,bench_port_pair_min_beats_in_per_kcycle,1000
wou-eco,bench_same_stream_b_stall_cycles,0
wou-eco,cell_area_um2,10870.1
wou-eco,core_area_um2,27310.6
wou-eco,die_area_um2,27310.6
wou-eco,excepted_endpoints,171
wou-eco,exceptions,14
wou-eco,hold_slack_ns,0.005157
wou-eco,max_delays_ns,6
wou-eco,period_ns,1
wou-eco,power_mw,80.7493
wou-eco,setup_slack_ns,0.012204
wou-eco,synth_cells,51852
wou-eco,timed_endpoints,73628
wou-eco,wire_length_um,737559
wou_square,bench_beats_in_per_kcycle,1000
wou_square,bench_beats_out_per_kcycle,1000
wou_square,bench_flag_chain_link_max_edges,1
wou_square,bench_flag_chain_same_port_link_max_edges,2
wou_square,bench_flag_heavy_beats_in_per_kcycle,998
wou_square,bench_flag_release_max_cycles,8
wou_square,bench_port_pair_min_beats_in_per_kcycle,1000
wou_square,bench_same_stream_b_stall_cycles,0
wou_square,cell_area_um2,10846.5
wou_square,core_area_um2,27304.3
wou_square,die_area_um2,27304.3
wou_square,excepted_endpoints,171
wou_square,exceptions,14
wou_square,hold_slack_ns,0.006495
wou_square,max_delays_ns,6
wou_square,period_ns,1
wou_square,power_mw,80.5405
wou_square,setup_slack_ns,0.039358
wou_square,synth_cells,51818
wou_square,timed_endpoints,73626
wou_square,wire_length_um,731267
wou_square-eco,bench_beats_in_per_kcycle,1000
wou_square-eco,bench_beats_out_per_kcycle,1000
wou_square-eco,bench_flag_chain_link_max_edges,1
wou_square-eco,bench_flag_chain_same_port_link_max_edges,2
wou_square-eco,bench_flag_heavy_beats_in_per_kcycle,998
wou_square-eco,bench_flag_release_max_cycles,8
wou_square-eco,bench_port_pair_min_beats_in_per_kcycle,1000
wou_square-eco,bench_same_stream_b_stall_cycles,0
wou_square-eco,cell_area_um2,10846.5
wou_square-eco,core_area_um2,27304.3
wou_square-eco,die_area_um2,27304.3
wou_square-eco,excepted_endpoints,171
wou_square-eco,exceptions,14
wou_square-eco,hold_slack_ns,0.006501
wou_square-eco,max_delays_ns,6
wou_square-eco,period_ns,1
wou_square-eco,power_mw,80.5434
wou_square-eco,setup_slack_ns,0.03845
wou_square-eco,synth_cells,51852
wou_square-eco,timed_endpoints,73628
wou_square-eco,wire_length_um,732346
