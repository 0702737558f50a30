# synthesis
set top_module pyr_gather
set blackbox_modules {}
set partition_modules {}
set clock_period 888.9

# floorplan
set utilization 0.54
set core_margin 0.54
set macro_halo 1.0

# lane ports of the gather, by the lane port that each bit faces
set lane_fields {
  rd_req_valid lane_req_valid
  rd_req_level lane_req_level
  rd_req_x lane_req_x
  rd_req_y lane_req_y
  rd_rsp_valid lane_rsp_valid
  rd_rsp_status lane_rsp_status
  rd_rsp_data lane_rsp_data
  rd_rsp_tile lane_rsp_tile
}

# each lane by its edge of the gather and whether it is mirrored about the x axis
set lane_sides {0 west 1 1 east 1 2 west 0 3 east 0}

set warp_layer M5
set north_ports {rst_core_n test_mode scan_en scan_in* scan_out*}
set clock_pin_layer M4
# M4 track pitch and offset of the platform's track grid
set clock_pin_track {0.048 0.012}
set north_layer M5

# scan
set scan_keep_off_chain_end {}
set scan_domain_ports {}

# power grid, rails on M1 and M2 and straps up to the supply pins
set supply_pin_layer M6
set pdn_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_connects {{M4 M5}}

# placement
set max_routing_layer M6
set place_density 0.60
set place_repair_timing 1
# only the registers of outputs are held at their pins, since with the 1,112 input registers
# held as well the lanes' response pins overfilled M3 and M5 between them (994 gcells over)
set held_port_sides {OUTPUT}
