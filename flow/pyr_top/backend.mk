pyr_top_THREADS := 8
pyr_top_LEFS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/views/$(partition).lef)
pyr_top_GDS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/8_final.gds)
pyr_top_CTS_SCRIPTS := flow/pyr_top/cts_before.tcl flow/pyr_top/cts_after.tcl
pyr_top_GRT_SCRIPTS := flow/pyr_top/grt_after.tcl flow/scripts/grt_balance.tcl flow/scripts/ports.tcl
