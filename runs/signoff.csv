name,figure,value
tmu,bench_bist_cycles,644
tmu,bench_header_latency_cycles,6
tmu,bench_payload_in_gbps,217.69
tmu,bench_payload_out_chase_gbps,217.69
tmu,bench_payload_out_gbps,217.69
tmu,bench_post_latency_cycles,6
tmu,bench_searches_per_cycle,2
tmu,cell_area_um2,9207.74
tmu,core_area_um2,43604.9
tmu,die_area_um2,46076.5
tmu,die_aspect,2.2
tmu,excepted_endpoints,64
tmu,exceptions,7
tmu,hold_slack_ns,0.010725
tmu,logic_power_mw,24.3192
tmu,period_ns,1.176
tmu,power_mw,116.537
tmu,setup_slack_ns,0.223299
tmu,synth_cells,42967
tmu,timed_endpoints,92531
tmu,wire_length_um,743140
tmu32,bench_bist_cycles,644
tmu32,bench_header_latency_cycles,6
tmu32,bench_payload_in_gbps,217.69
tmu32,bench_payload_out_chase_gbps,217.69
tmu32,bench_payload_out_gbps,217.69
tmu32,bench_post_latency_cycles,6
tmu32,bench_searches_per_cycle,2
tmu32,cell_area_um2,8155.82
tmu32,core_area_um2,39364.5
tmu32,die_area_um2,41714.8
tmu32,die_aspect,2.2
tmu32,excepted_endpoints,64
tmu32,exceptions,7
tmu32,hold_slack_ns,0.010078
tmu32,period_ns,1.176
tmu32,power_mw,109.313
tmu32,setup_slack_ns,0.165206
tmu32,synth_cells,38559
tmu32,timed_endpoints,95766
tmu32,wire_length_um,708392
tmu39,bench_bist_cycles,644
tmu39,bench_header_latency_cycles,6
tmu39,bench_payload_in_gbps,217.69
tmu39,bench_payload_out_chase_gbps,217.69
tmu39,bench_payload_out_gbps,217.69
tmu39,bench_post_latency_cycles,6
tmu39,bench_searches_per_cycle,2
tmu39,cell_area_um2,9043.33
tmu39,core_area_um2,42442
tmu39,die_area_um2,44880.9
tmu39,die_aspect,2.2
tmu39,excepted_endpoints,64
tmu39,exceptions,7
tmu39,hold_slack_ns,0.002293
tmu39,logic_power_mw,23.9693
tmu39,period_ns,1.176
tmu39,power_mw,116.192
tmu39,setup_slack_ns,0.233514
tmu39,synth_cells,42967
tmu39,timed_endpoints,106588
tmu39,wire_length_um,743949
tmu39_1ghz,bench_bist_cycles,644
tmu39_1ghz,bench_header_latency_cycles,6
tmu39_1ghz,bench_payload_in_gbps,256
tmu39_1ghz,bench_payload_out_chase_gbps,256
tmu39_1ghz,bench_payload_out_gbps,256
tmu39_1ghz,bench_post_latency_cycles,6
tmu39_1ghz,bench_searches_per_cycle,2
tmu39_1ghz,cell_area_um2,9043.33
tmu39_1ghz,core_area_um2,42442
tmu39_1ghz,die_area_um2,44880.9
tmu39_1ghz,die_aspect,2.2
tmu39_1ghz,excepted_endpoints,64
tmu39_1ghz,exceptions,7
tmu39_1ghz,hold_slack_ns,0.002293
tmu39_1ghz,logic_power_mw,28.1845
tmu39_1ghz,period_ns,1
tmu39_1ghz,power_mw,136.416
tmu39_1ghz,setup_slack_ns,0.057514
tmu39_1ghz,synth_cells,42967
tmu39_1ghz,timed_endpoints,106588
tmu39_1ghz,wire_length_um,743949
tmu_1ghz,bench_bist_cycles,644
tmu_1ghz,bench_header_latency_cycles,6
tmu_1ghz,bench_payload_in_gbps,256
tmu_1ghz,bench_payload_out_chase_gbps,256
tmu_1ghz,bench_payload_out_gbps,256
tmu_1ghz,bench_post_latency_cycles,6
tmu_1ghz,bench_searches_per_cycle,2
tmu_1ghz,cell_area_um2,9207.74
tmu_1ghz,core_area_um2,43604.9
tmu_1ghz,die_area_um2,46076.5
tmu_1ghz,die_aspect,2.2
tmu_1ghz,excepted_endpoints,64
tmu_1ghz,exceptions,7
tmu_1ghz,hold_slack_ns,0.010725
tmu_1ghz,logic_power_mw,28.5955
tmu_1ghz,period_ns,1
tmu_1ghz,power_mw,136.822
tmu_1ghz,setup_slack_ns,0.047299
tmu_1ghz,synth_cells,42967
tmu_1ghz,timed_endpoints,92531
tmu_1ghz,wire_length_um,743140
tmu_scan_eco,bench_bist_cycles,644
tmu_scan_eco,bench_header_latency_cycles,6
tmu_scan_eco,bench_payload_in_gbps,217.69
tmu_scan_eco,bench_payload_out_chase_gbps,217.69
tmu_scan_eco,bench_payload_out_gbps,217.69
tmu_scan_eco,bench_post_latency_cycles,6
tmu_scan_eco,bench_searches_per_cycle,2
tmu_scan_eco,cell_area_um2,9207.81
tmu_scan_eco,core_area_um2,43604.9
tmu_scan_eco,die_area_um2,46076.5
tmu_scan_eco,die_aspect,2.2
tmu_scan_eco,excepted_endpoints,64
tmu_scan_eco,exceptions,7
tmu_scan_eco,hold_slack_ns,0.010725
tmu_scan_eco,logic_power_mw,24.3192
tmu_scan_eco,period_ns,1.176
tmu_scan_eco,power_mw,116.537
tmu_scan_eco,setup_slack_ns,0.223299
tmu_scan_eco,synth_cells,42967
tmu_scan_eco,timed_endpoints,106588
tmu_scan_eco,wire_length_um,743141
tmu_scan_eco_1ghz,bench_bist_cycles,644
tmu_scan_eco_1ghz,bench_header_latency_cycles,6
tmu_scan_eco_1ghz,bench_payload_in_gbps,256
tmu_scan_eco_1ghz,bench_payload_out_chase_gbps,256
tmu_scan_eco_1ghz,bench_payload_out_gbps,256
tmu_scan_eco_1ghz,bench_post_latency_cycles,6
tmu_scan_eco_1ghz,bench_searches_per_cycle,2
tmu_scan_eco_1ghz,cell_area_um2,9207.81
tmu_scan_eco_1ghz,core_area_um2,43604.9
tmu_scan_eco_1ghz,die_area_um2,46076.5
tmu_scan_eco_1ghz,die_aspect,2.2
tmu_scan_eco_1ghz,excepted_endpoints,64
tmu_scan_eco_1ghz,exceptions,7
tmu_scan_eco_1ghz,hold_slack_ns,0.010725
tmu_scan_eco_1ghz,logic_power_mw,28.5955
tmu_scan_eco_1ghz,period_ns,1
tmu_scan_eco_1ghz,power_mw,136.822
tmu_scan_eco_1ghz,setup_slack_ns,0.047299
tmu_scan_eco_1ghz,synth_cells,42967
tmu_scan_eco_1ghz,timed_endpoints,106588
tmu_scan_eco_1ghz,wire_length_um,743141
