pyr_lane_RTL := rtl/common/pyr_clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
pyr_lane_FLOORPLAN_INPUTS :=
pyr_lane_VIEWS :=
