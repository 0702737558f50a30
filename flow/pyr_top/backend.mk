pyr_top_THREADS := 8
pyr_top_LEFS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/views/$(partition).lef)
pyr_top_GDS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/8_final.gds)
