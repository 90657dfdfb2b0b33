name,figure,value
dalea_ifs,bench_block_cycles,289
dalea_ifs,bench_lanes,2
dalea_ifs,bench_latency_cycles,36
dalea_ifs,block_lane_cycles,578
dalea_ifs,cell_area_um2,14886.5
dalea_ifs,core_area_um2,27900.3
dalea_ifs,die_area_um2,29383.9
dalea_ifs,excepted_endpoints,6
dalea_ifs,exceptions,8
dalea_ifs,hold_slack_ns,0.008641
dalea_ifs,max_delays_ns,0.4
dalea_ifs,period_ns,0.833
dalea_ifs,power_mw,81.4007
dalea_ifs,setup_slack_ns,0.009554
dalea_ifs,synth_cells,90608
dalea_ifs,timed_endpoints,87953
dalea_ifs,wire_length_um,693592
