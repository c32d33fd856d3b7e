name,figure,value
iprs,bench_cycles,3064
iprs,bench_latency_cycles,11
iprs,bench_packet_rate_mpps,2200.2
iprs,bench_throughput_gbps,1126.5
iprs,cell_area_um2,14946.7
iprs,core_area_um2,54811.2
iprs,die_area_um2,55835.9
iprs,excepted_endpoints,0
iprs,exceptions,2
iprs,hold_slack_ns,0.009297
iprs,period_ns,0.909
iprs,power_mw,156.053
iprs,setup_slack_ns,0.067556
iprs,synth_cells,57296
iprs,timed_endpoints,106782
iprs,wire_length_um,1.10658e+06
