name,figure,value
rtf_tile,bench_event_interval_cycles,400
rtf_tile,bench_stub_latency_cycles,33
rtf_tile,cell_area_um2,4505.61
rtf_tile,core_area_um2,7242.69
rtf_tile,die_area_um2,7605.58
rtf_tile,excepted_endpoints,1160
rtf_tile,exceptions,9
rtf_tile,hold_slack_ns,0.009205
rtf_tile,max_delays_ns,1
rtf_tile,period_ns,1
rtf_tile,power_mw,6.54146
rtf_tile,setup_slack_ns,0.000749
rtf_tile,synth_cells,29651
rtf_tile,timed_endpoints,18191
rtf_tile,wire_length_um,145330
rtf_top,bench_event_interval_cycles,406
rtf_top,bench_stub_latency_cycles,13
rtf_top,cell_area_um2,4498.1
rtf_top,core_area_um2,93712
rtf_top,die_area_um2,95036.9
rtf_top,excepted_endpoints,960
rtf_top,exceptions,11
rtf_top,hold_slack_ns,0.006285
rtf_top,max_delays_ns,1
rtf_top,period_ns,1
rtf_top,power_mw,124.806
rtf_top,setup_slack_ns,0.018667
rtf_top,synth_cells,29971
rtf_top,timed_endpoints,27926
rtf_top,wire_length_um,203234
rtf_top_r11,bench_event_interval_cycles,406
rtf_top_r11,bench_stub_latency_cycles,13
rtf_top_r11,cell_area_um2,4507.9
rtf_top_r11,core_area_um2,93712
rtf_top_r11,die_area_um2,95036.9
rtf_top_r11,excepted_endpoints,960
rtf_top_r11,exceptions,11
rtf_top_r11,hold_slack_ns,0.007113
rtf_top_r11,max_delays_ns,1
rtf_top_r11,period_ns,1
rtf_top_r11,power_mw,124.818
rtf_top_r11,setup_slack_ns,0.018743
rtf_top_r11,synth_cells,29971
rtf_top_r11,timed_endpoints,27926
rtf_top_r11,wire_length_um,203488
rtf_top_r12,bench_event_interval_cycles,400
rtf_top_r12,bench_stub_latency_cycles,33
rtf_top_r12,cell_area_um2,6352.65
rtf_top_r12,core_area_um2,93712
rtf_top_r12,die_area_um2,95036.9
rtf_top_r12,excepted_endpoints,960
rtf_top_r12,exceptions,11
rtf_top_r12,hold_slack_ns,0.006075
rtf_top_r12,max_delays_ns,1
rtf_top_r12,period_ns,1
rtf_top_r12,power_mw,118.238
rtf_top_r12,setup_slack_ns,0.016649
rtf_top_r12,synth_cells,42913
rtf_top_r12,timed_endpoints,36782
rtf_top_r12,wire_length_um,265781
