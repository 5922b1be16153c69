name,figure,value
libourne_bf,bench_lanes,2
libourne_bf,bench_latency_max_cycles,25
libourne_bf,bench_latency_min_cycles,25
libourne_bf,bench_sample_cycles,16
libourne_bf,bench_update_cycles,107
libourne_bf,cell_area_um2,10915.3
libourne_bf,core_area_um2,21234.3
libourne_bf,die_area_um2,21556.8
libourne_bf,excepted_endpoints,6394
libourne_bf,exceptions,30
libourne_bf,hold_slack_ns,0.009709
libourne_bf,latency_spread_cycles,0
libourne_bf,max_delays_ns,4.909
libourne_bf,period_ns,0.909
libourne_bf,power_mw,37.727
libourne_bf,setup_slack_ns,0.133977
libourne_bf,synth_cells,59421
libourne_bf,timed_endpoints,53636
libourne_bf,update_lane_cycles,214
libourne_bf,wire_length_um,547080
libourne_bf-1g25,bench_lanes,2
libourne_bf-1g25,bench_latency_max_cycles,25
libourne_bf-1g25,bench_latency_min_cycles,25
libourne_bf-1g25,bench_sample_cycles,16
libourne_bf-1g25,bench_update_cycles,107
libourne_bf-1g25,cell_area_um2,10915.3
libourne_bf-1g25,core_area_um2,21234.3
libourne_bf-1g25,die_area_um2,21556.8
libourne_bf-1g25,excepted_endpoints,6394
libourne_bf-1g25,exceptions,30
libourne_bf-1g25,hold_slack_ns,0.009709
libourne_bf-1g25,latency_spread_cycles,0
libourne_bf-1g25,max_delays_ns,4.795
libourne_bf-1g25,period_ns,0.795
libourne_bf-1g25,power_mw,41.464
libourne_bf-1g25,setup_slack_ns,0.019977
libourne_bf-1g25,synth_cells,59421
libourne_bf-1g25,timed_endpoints,53636
libourne_bf-1g25,update_lane_cycles,214
libourne_bf-1g25,wire_length_um,547080
libourne_bf_eco1,bench_lanes,2
libourne_bf_eco1,bench_latency_max_cycles,25
libourne_bf_eco1,bench_latency_min_cycles,25
libourne_bf_eco1,bench_sample_cycles,16
libourne_bf_eco1,bench_update_cycles,107
libourne_bf_eco1,cell_area_um2,10702.7
libourne_bf_eco1,core_area_um2,21234.3
libourne_bf_eco1,die_area_um2,21556.8
libourne_bf_eco1,excepted_endpoints,6336
libourne_bf_eco1,exceptions,30
libourne_bf_eco1,hold_slack_ns,0.008382
libourne_bf_eco1,latency_spread_cycles,0
libourne_bf_eco1,max_delays_ns,4.909
libourne_bf_eco1,period_ns,0.909
libourne_bf_eco1,power_mw,63.746
libourne_bf_eco1,setup_slack_ns,0.029443
libourne_bf_eco1,synth_cells,63348
libourne_bf_eco1,timed_endpoints,47932
libourne_bf_eco1,update_lane_cycles,214
libourne_bf_eco1,wire_length_um,586556
