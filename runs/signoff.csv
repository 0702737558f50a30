name,figure,value
pyr_gather,bench_bist_cycles,2939
pyr_gather,bench_gather_latency,16
pyr_gather,bench_tile_cycles,668
pyr_gather,cell_area_um2,3981.17
pyr_gather,core_area_um2,6241.17
pyr_gather,die_area_um2,6475.44
pyr_gather,excepted_endpoints,0
pyr_gather,exceptions,4
pyr_gather,hold_slack_ns,0.003255
pyr_gather,period_ns,0.8889
pyr_gather,power_mw,16.3339
pyr_gather,setup_slack_ns,0.005241
pyr_gather,synth_cells,19463
pyr_gather,timed_endpoints,25878
pyr_gather,wire_length_um,219900
pyr_lane,bench_bist_cycles,2939
pyr_lane,bench_gather_latency,16
pyr_lane,bench_tile_cycles,668
pyr_lane,cell_area_um2,3723.89
pyr_lane,core_area_um2,14409.5
pyr_lane,die_area_um2,14680.6
pyr_lane,excepted_endpoints,0
pyr_lane,exceptions,4
pyr_lane,hold_slack_ns,0.003819
pyr_lane,period_ns,0.8889
pyr_lane,power_mw,73.2443
pyr_lane,setup_slack_ns,0.002677
pyr_lane,synth_cells,21162
pyr_lane,timed_endpoints,30669
pyr_lane,wire_length_um,195724
pyr_top,bench_bist_cycles,2939
pyr_top,bench_gather_latency,16
pyr_top,bench_tile_cycles,668
pyr_top,cell_area_um2,2143.52
pyr_top,core_area_um2,73367.7
pyr_top,die_area_um2,73986.4
pyr_top,excepted_endpoints,2456
pyr_top,exceptions,10
pyr_top,hold_slack_ns,0.005564
pyr_top,max_delays_ns,0.8889
pyr_top,period_ns,0.8889
pyr_top,power_mw,317.962
pyr_top,setup_slack_ns,0.009592
pyr_top,synth_cells,10451
pyr_top,timed_endpoints,24160
pyr_top,wire_length_um,140830
