name,figure,value
pyr_gather,bench_bist_cycles,2883
pyr_gather,bench_gather_latency,16
pyr_gather,bench_sustained_from_ns,585
pyr_gather,bench_sustained_to_ns,2450
pyr_gather,bench_tile_cycles,668
pyr_gather,bench_tile_interval,700
pyr_gather,cell_area_um2,4043.91
pyr_gather,core_area_um2,6241.17
pyr_gather,die_area_um2,6475.44
pyr_gather,excepted_endpoints,0
pyr_gather,exceptions,4
pyr_gather,hold_slack_ns,0.002488
pyr_gather,period_ns,0.8889
pyr_gather,power_mw,18.1412
pyr_gather,setup_slack_ns,0.006047
pyr_gather,synth_cells,19463
pyr_gather,timed_endpoints,25878
pyr_gather,wire_length_um,220589
pyr_lane,bench_bist_cycles,2883
pyr_lane,bench_gather_latency,16
pyr_lane,bench_sustained_from_ns,585
pyr_lane,bench_sustained_to_ns,2450
pyr_lane,bench_tile_cycles,668
pyr_lane,bench_tile_interval,700
pyr_lane,cell_area_um2,3764.91
pyr_lane,core_area_um2,14409.5
pyr_lane,die_area_um2,14680.6
pyr_lane,excepted_endpoints,0
pyr_lane,exceptions,4
pyr_lane,hold_slack_ns,0.004955
pyr_lane,period_ns,0.8889
pyr_lane,power_mw,75.4148
pyr_lane,setup_slack_ns,0.001924
pyr_lane,synth_cells,21162
pyr_lane,timed_endpoints,30669
pyr_lane,wire_length_um,198373
pyr_top,bench_bist_cycles,2883
pyr_top,bench_gather_latency,16
pyr_top,bench_sustained_from_ns,585
pyr_top,bench_sustained_to_ns,2450
pyr_top,bench_tile_cycles,668
pyr_top,bench_tile_interval,700
pyr_top,cell_area_um2,2229.5
pyr_top,core_area_um2,73367.7
pyr_top,die_area_um2,73986.4
pyr_top,excepted_endpoints,2456
pyr_top,exceptions,10
pyr_top,hold_slack_ns,0.008086
pyr_top,max_delays_ns,0.8889
pyr_top,period_ns,0.8889
pyr_top,power_mw,328.725
pyr_top,setup_slack_ns,0.010893
pyr_top,synth_cells,10451
pyr_top,timed_endpoints,24160
pyr_top,wire_length_um,141192
