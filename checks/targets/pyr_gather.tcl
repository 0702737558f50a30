# outline
set utilization 0.54
# as tall as the two lanes beside it, 182.520 um by 35.478 um in the specification's outline
set aspect_ratio 5.144
set aspect_tolerance 0.02
set floorplan_tolerance 1.0
set placed_band {50.0 65.0}

set macro_count 0

# ports
# a list of sides gives the side of each lane's field of a packed lane vector
set pin_sides {
  warp* south
  lane_req_* {west east west east}
  lane_rsp_* {west east west east}
  clk_core west
  * north
}
set pin_order {
  south {warp0_req_* warp0_rsp_* warp1_req_* warp1_rsp_*}
}

# scan
set chain_limit 800
set sync_first_stage {*stage1*}

# layers
set max_routing_layer M6
set supply_pin_layer M6

# cells
set slvt_limit 35.0
