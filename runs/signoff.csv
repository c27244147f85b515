name,figure,value
tmu,bench_bist_cycles,644
tmu,bench_header_latency_cycles,6
tmu,bench_payload_in_gbps,217.6
tmu,bench_payload_out_gbps,217.6
tmu,bench_post_latency_cycles,6
tmu,bench_searches_per_cycle,2
tmu,cell_area_um2,8855.91
tmu,core_area_um2,40323.8
tmu,die_area_um2,42702.1
tmu,excepted_endpoints,64
tmu,exceptions,7
tmu,hold_slack_ns,0.009453
tmu,period_ns,1.176
tmu,power_mw,113.203
tmu,setup_slack_ns,0.139653
tmu,synth_cells,43537
tmu,timed_endpoints,83195
tmu,wire_length_um,670093
