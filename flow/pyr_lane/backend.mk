pyr_lane_THREADS := 8
pyr_lane_LEFS :=
pyr_lane_GDS :=
pyr_lane_GRT_SCRIPTS := flow/scripts/grt_balance.tcl flow/scripts/ports.tcl
