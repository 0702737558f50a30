pyr_gather_RTL := rtl/common/pyr_clock_gate.sv $(sort $(wildcard rtl/gather/*.sv))
pyr_gather_FLOORPLAN_INPUTS := build/pyr_lane/2_floorplan_ports.tcl flow/pyr_top/pin_order.txt
pyr_gather_VIEWS :=
