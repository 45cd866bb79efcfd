name,figure,value
ftb_bank,bench_bist_cycles,5147
ftb_bank,bench_credit_latency_cycles,4
ftb_bank,bench_read_gbps,281.6
ftb_bank,bench_read_latency_cycles,6
ftb_bank,bench_write_gbps,140.8
ftb_bank,cell_area_um2,2398.42
ftb_bank,core_area_um2,15075.7
ftb_bank,die_area_um2,15139.9
ftb_bank,excepted_endpoints,0
ftb_bank,exceptions,4
ftb_bank,hold_slack_ns,0.008004
ftb_bank,period_ns,0.909
ftb_bank,power_mw,33.6603
ftb_bank,setup_slack_ns,0.002442
ftb_bank,synth_cells,14368
ftb_bank,timed_endpoints,23269
ftb_bank,wire_length_um,156927
ftb_top,bench_bist_cycles,5147
ftb_top,bench_credit_latency_cycles,4
ftb_top,bench_read_gbps,281.6
ftb_top,bench_read_latency_cycles,6
ftb_top,bench_write_gbps,140.8
ftb_top,cell_area_um2,4407.49
ftb_top,core_area_um2,155990
ftb_top,die_area_um2,157185
ftb_top,excepted_endpoints,3483
ftb_top,exceptions,12
ftb_top,hold_slack_ns,0.005764
ftb_top,max_delays_ns,0.9
ftb_top,period_ns,0.909
ftb_top,power_mw,289.534
ftb_top,setup_slack_ns,0.002347
ftb_top,synth_cells,18126
ftb_top,timed_endpoints,31665
ftb_top,wire_length_um,655812
