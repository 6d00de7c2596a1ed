name,figure,value
txs,bench_cycles,29737
txs,bench_egress_line_rate_pct,100
txs,bench_idle_end_ns,7774
txs,bench_idle_start_ns,3774
txs,bench_ingest_stall_cycles,0
txs,cell_area_um2,9876.99
txs,core_area_um2,198353
txs,die_area_um2,206606
txs,excepted_endpoints,7580
txs,exceptions,10
txs,hold_slack_ns,0.007488
txs,max_delays_ns,3.017
txs,period_ns,1.01725
txs,power_mw,238.922
txs,setup_slack_ns,0.005346
txs,synth_cells,49427
txs,timed_endpoints,63818
txs,wire_length_um,1.33566e+06
txs_lane,bench_cycles,29737
txs_lane,bench_egress_line_rate_pct,100
txs_lane,bench_idle_end_ns,7774
txs_lane,bench_idle_start_ns,3774
txs_lane,bench_ingest_stall_cycles,0
txs_lane,cell_area_um2,2748.85
txs_lane,core_area_um2,4492.97
txs_lane,die_area_um2,5131.23
txs_lane,excepted_endpoints,1584
txs_lane,exceptions,10
txs_lane,hold_slack_ns,0.001921
txs_lane,max_delays_ns,3.017
txs_lane,period_ns,1.01725
txs_lane,power_mw,2.11075
txs_lane,setup_slack_ns,0.29536
txs_lane,synth_cells,16280
txs_lane,timed_endpoints,15564
txs_lane,wire_length_um,92408.2
