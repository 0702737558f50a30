# synthesis
set top_module pyr_lane
set blackbox_modules {}
set partition_modules {}
set clock_period 888.9

# floorplan
set utilization 0.54
set core_margin 0.54
set aspect_ratio 0.566
set macro_gap 7.0
set macro_halo 1.0
# a stacked macro stands clear of the one below, since M4 wires to its lowest pins broke
# the spacing rule where the two abutted; on-track rows repeat every 2.16 um
set macro_stack_gap 1.0
# rows stand this far above and below a macro, which clears the gap between stacked macros,
# since the cells there sat under no strap once the register files had straps of their own
# and dropped 1.65% at sign-off; below the macro row it reaches the core's edge, since the two
# rows left under the register files sat under neither the core's straps nor theirs and
# dropped 0.546% at sign-off (run 44)
set macro_row_clearance 1.62
# M4 track pitch and offset of the platform's track grid
set macro_pin_track {0.048 0.012}
set macro_index_pattern {([0-9]+)\.u_macro$}

# macro row along the south edge, west to east, each column stacked upward
set macro_columns {
  {fakeregfile_32x46 0 fakeregfile_32x46 1}
  {fakeram_256x64 0}
  {fakeram7_128x64 0 fakeram7_128x64 1}
  {fakeram_256x64 1}
  {fakeram_256x64 2}
  {fakeram7_128x64 2 fakeram7_128x64 3}
  {fakeram_256x64 3}
}

# east edge, south to north
set port_order {
  pix_* rd_req_* rd_rsp_valid rd_rsp_status* rd_rsp_tile* rd_rsp_data*
  clk_core rst_core_n bist_* stat_* test_mode scan_en scan_in* scan_out*
}
set port_layer M4

# scan
set scan_keep_off_chain_end {}
set scan_domain_ports {}

# power grid, rails on M1 and M2 and straps up to the supply pins
# M5 runs at a ninth of the macro column pitch, so that every macro's west pin edge has
# 1.7 um clear of straps for pin access, and each register file gets two straps a rail
set supply_pin_layer M6
set pdn_straps {
  {M5 0.12 0.072 2.634 2.218}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_connects {{M4 M5}}
# the register files draw 8.2 mW each through eleven thin M4 rails, which dropped 1.23% at
# sign-off under the core straps alone; straps of their own 0.6 um apart keep 1.7 um clear
# of the west pin edge
set pdn_macro_straps {{fakeregfile_32x46 M5 0.216 0.072 0.6 1.8}}

# placement
set max_routing_layer M6
set place_density 0.60
set place_repair_timing 1
