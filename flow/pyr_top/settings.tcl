# synthesis
set top_module pyr_top
set blackbox_modules {pyr_lane pyr_gather}
set partition_modules {pyr_lane pyr_gather}
set clock_period 888.9

# floorplan
set utilization 0.54
set core_margin 0.54
set band_height 5.94
# the channels carry every lane's north-south wiring to the bands, which overfilled 6.2 um
# channels once global routing kept a fifth of each layer back
set channel_minimum 10.0
set channel_limit 12.0
# rows stand four rows clear of the partitions, since the power grid leaves a micron round each
# partition without vias, and the last row's rail there fed the band's cells from the channels alone
set macro_halo 1.08
set lane_index_pattern {\[([0-9]+)\]}

# lane quadrants and orientations, the gather in the centre column
set lane_places {
  0 {north west MX}
  1 {north east R180}
  2 {south west R0}
  3 {south east MY}
}

# north pins that reach no partition, by the channel they sit at
set north_ports {
  west {clk_ring rst_ring_n ring_*}
  centre {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
  east {}
}
set pin_layer M5

# scan, no chain ends on a synchronizer's first stage
set scan_keep_off_chain_end {*stage1*}
set scan_domain_ports {clk_ring {scan_in[38]}}

# power grid, rails in the channels and bands straight up to M7, whose pitch leaves a pair in every channel;
# M8 and M9 pairs stand 5.2 um apart at the deck's 1 um spacing, since at 10 um each bump pad covered a
# single M9 strap of its rail and the lanes' far corners dropped 2.84% on VDD and 3.02% on VSS
set supply_pin_layer M9
set pdn_straps {
  {M7 0.544 0.448 5.4 1.0}
  {M8 1.6 1.0 5.2 2.0}
  {M9 1.6 1.0 5.2 2.0}
}
# the rails' stack to M7 spaces its V6 cuts as the partitions' M6-M7 connect does, since at the
# default pitch they stood 34 nm apart against the deck's 45
set pdn_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
set pdn_macro_connects {{M6 M7 0.078}}

# placement
set max_routing_layer M7
# the top's own cells fill a quarter of their area, and at 0.60 the splitter crowded
# the south band beside the tile pins
set place_density 0.45
set place_repair_timing 1
# the bus stations' bits stand at the partition pins that drive them
set hold_partition_registers 1
