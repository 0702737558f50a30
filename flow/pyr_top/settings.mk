pyr_top_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/gather/*.sv rtl/top/*.sv))
pyr_top_FLOORPLAN_INPUTS := build/pyr_gather/2_floorplan_ports.tcl flow/pyr_top/pin_order.txt
pyr_top_VIEWS := $(foreach partition,pyr_lane pyr_gather,$(addprefix build/$(partition)/views/$(partition),.lef _slow.lib _fast.lib _slow_latency.txt))
