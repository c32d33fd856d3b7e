name,figure,value
iprs,bench_cycles,3064
iprs,bench_latency_cycles,11
iprs,bench_packet_rate_mpps,2200.2
iprs,bench_throughput_gbps,1126.5
iprs,cell_area_um2,14734.4
iprs,core_area_um2,54811.2
iprs,die_area_um2,55835.9
iprs,excepted_endpoints,0
iprs,exceptions,2
iprs,hold_slack_ns,0.007709
iprs,period_ns,0.909
iprs,power_mw,153.981
iprs,setup_slack_ns,0.056238
iprs,synth_cells,58790
iprs,timed_endpoints,109398
iprs,wire_length_um,1.10858e+06
iprs_ttl,bench_cycles,3064
iprs_ttl,bench_latency_cycles,11
iprs_ttl,bench_packet_rate_mpps,2200.2
iprs_ttl,bench_throughput_gbps,1126.5
iprs_ttl,cell_area_um2,14752
iprs_ttl,core_area_um2,54811.2
iprs_ttl,die_area_um2,55835.9
iprs_ttl,excepted_endpoints,0
iprs_ttl,exceptions,2
iprs_ttl,hold_slack_ns,0.007978
iprs_ttl,period_ns,0.909
iprs_ttl,power_mw,154.041
iprs_ttl,setup_slack_ns,0.056229
iprs_ttl,synth_cells,58655
iprs_ttl,timed_endpoints,109458
iprs_ttl,wire_length_um,1.11123e+06
