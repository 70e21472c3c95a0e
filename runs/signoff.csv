name,figure,value
rtf_tile,bench_event_interval_cycles,406
rtf_tile,bench_stub_latency_cycles,13
rtf_tile,cell_area_um2,4551.31
rtf_tile,core_area_um2,7242.69
rtf_tile,die_area_um2,7605.58
rtf_tile,excepted_endpoints,1160
rtf_tile,exceptions,9
rtf_tile,hold_slack_ns,0.00478
rtf_tile,max_delays_ns,1
rtf_tile,period_ns,1
rtf_tile,power_mw,9.04931
rtf_tile,setup_slack_ns,0.004036
rtf_tile,synth_cells,29538
rtf_tile,timed_endpoints,18191
rtf_tile,wire_length_um,145132
