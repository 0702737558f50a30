# outline
set utilization 0.54
set aspect_ratio 0.5
set aspect_tolerance 0.05
set floorplan_tolerance 1.0
set placed_band {50.0 65.0}

set macro_count 0

# ports
set pin_sides {
  tile_* south
  warp* south
  * north
}
set pin_order {
  south {tile_* warp0_req_* warp0_rsp_* warp1_req_* warp1_rsp_*}
}
set pin_order_file flow/pyr_top/pin_order.txt
set pin_order_edge south

# scan
set chain_limit 800
set sync_first_stage {*stage1*}

# layers
set max_routing_layer M7

# cells
set slvt_limit 35.0

# channels between partitions and along the bands
set channel_limit 12.0
