name,figure,value
wou,bench_beats_in_per_kcycle,1000
wou,bench_beats_out_per_kcycle,1000
wou,bench_flag_heavy_beats_in_per_kcycle,997
wou,bench_flag_release_max_cycles,10
wou,bench_same_stream_b_stall_cycles,0
wou,cell_area_um2,11568.2
wou,core_area_um2,27310.6
wou,die_area_um2,27310.6
wou,excepted_endpoints,169
wou,exceptions,14
wou,hold_slack_ns,0.003476
wou,max_delays_ns,6.176
wou,period_ns,1.176
wou,power_mw,79.2779
wou,setup_slack_ns,0.046655
wou,synth_cells,55957
wou,timed_endpoints,73448
wou,wire_length_um,707835
