# outline
set utilization 0.54
set aspect_ratio settings
set aspect_tolerance 0.02
set floorplan_tolerance 1.0
set placed_band {50.0 65.0}

# macro row along the south edge
set macro_count 10
set level0_master fakeram_256x64
set upper_master fakeram7_128x64
set macro_pin_layer M4
# two stacked macros, the lower up to one on-track step of 2.16 um off the edge
set row_depth 45.4
set gap_tolerance 0.1
# a stacked macro stands at least 1 um above the one below and on the next row whose pins
# fall on M4 tracks, so up to 3.16 um above it
set stack_tolerance 3.2

# ports
set pin_sides {
  * east
}
set pin_order {}

# scan
set chain_limit 800
set sync_first_stage {*stage1*}

# layers
set max_routing_layer M6
set supply_pin_layer M6

# cells
set slvt_limit 35.0
