name,figure,value
tmu,bench_bist_cycles,644
tmu,bench_header_latency_cycles,6
tmu,bench_payload_in_gbps,217.6
tmu,bench_payload_out_chase_gbps,217.6
tmu,bench_payload_out_gbps,217.6
tmu,bench_post_latency_cycles,6
tmu,bench_searches_per_cycle,2
tmu,cell_area_um2,9943.22
tmu,core_area_um2,43604.9
tmu,die_area_um2,46076.5
tmu,die_aspect,2.2
tmu,excepted_endpoints,64
tmu,exceptions,7
tmu,hold_slack_ns,0.007969
tmu,period_ns,1.176
tmu,power_mw,121.249
tmu,setup_slack_ns,0.099886
tmu,synth_cells,48033
tmu,timed_endpoints,92171
tmu,wire_length_um,753567
