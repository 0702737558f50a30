pyr_lane_THREADS := 8
pyr_lane_LEFS :=
pyr_lane_GDS :=
