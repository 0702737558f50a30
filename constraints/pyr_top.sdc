set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk_core
set core_period 888.9
if {$mode eq "shift"} {
  set core_period 5000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 10.0 [get_clocks clk_core]

# clk_ring
set ring_period 10000.0
if {$mode eq "shift"} {
  set ring_period 5000.0
}
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 10.0 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test pins by mode
if {$mode in {func bist}} {
  # functional and BIST use take their resets from the synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # the scan muxes pass D outside shift
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # in shift the reset pins bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # every chain loads from its SI in shift
  set_case_analysis 1 [get_ports scan_en]
}

# ring to core crossings pass a synchronizer or a held handshake, so each path is bounded by one core period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# core to ring crossings pass a synchronizer or a held handshake, so each path is bounded by one core period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# a synchronizer samples the crossing at an unrelated edge, so hold has no meaning there
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# a synchronizer samples the crossing at an unrelated edge, so hold has no meaning there
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# the resets are asynchronous at the pins and enter two-stage synchronizers, so they get a bound instead of a budget
set resets [get_ports {rst_core_n rst_ring_n}]
# each reset pin reaches its synchronizer within one core period
set_max_delay 888.9 -ignore_clock_latency -from $resets
# no hold check from the reset pins: in function they enter synchronizers, and in shift the tester holds them
# still while it clocks; counted from the pin against a 575 ps tree, hold repair strung 900 ps of buffers on them
set_false_path -hold -from $resets

# clock edges
# the tree is built to this slew at the slow corner, so that the typical corner keeps to 60 ps
set_max_transition -clock_path 80.0 [all_clocks]

# port electricals
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# budgets by interface, against the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]
set tile_budget 445.0
set warp_budget 355.0
set ring_budget 5000.0
set test_budget 355.0
if {$mode eq "shift"} {
  set tile_budget 2500.0
  set warp_budget 2500.0
  set ring_budget 2500.0
  set test_budget 2500.0
}

# the ring chain runs on clk_ring
set ring_scan [get_ports {scan_in[38] scan_out[38]}]
set ring_ports [concat [get_ports ring_*] $ring_scan]
set core_tests [delete_from_list [get_ports {test_mode scan_en scan_in* scan_out*}] $ring_scan]

# reset pins are timed from the pin itself
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

set_input_delay {*}$core_outside -max $tile_budget [get_ports {tile_valid tile_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {tile_valid tile_data*}]
set_output_delay {*}$core_outside -max $tile_budget [get_ports tile_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tile_ready]

set warp_inputs [get_ports warp*_req_*]
set warp_inputs [delete_from_list $warp_inputs [get_ports warp*_req_ready]]
set warp_outputs [concat [get_ports warp*_rsp_*] [get_ports warp*_req_ready]]
set_input_delay {*}$core_outside -max $warp_budget $warp_inputs
set_input_delay {*}$core_outside -min 0.0 $warp_inputs
set_output_delay {*}$core_outside -max $warp_budget $warp_outputs
set_output_delay {*}$core_outside -min 0.0 $warp_outputs

set ring_inputs [delete_from_list $ring_ports [get_ports {ring_out_* scan_out[38]}]]
set ring_outputs [get_ports {ring_out_* scan_out[38]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

set test_inputs [delete_from_list $core_tests [get_ports scan_out*]]
set test_outputs [delete_from_list [get_ports scan_out*] $ring_scan]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# test pins in the flow's own timing, where neither is held
if {$mode eq "flow"} {
  set test_pins [get_ports {scan_en test_mode}]
  # the test pins change only between test clock cycles, so the flow gives them two core periods
  set_multicycle_path -setup 2 -from $test_pins
  # the hold check stays on the launching edge
  set_multicycle_path -hold 1 -from $test_pins
  # sign-off holds both pins constant in each of its modes, so they have no hold check here; timed
  # from the pins, hold repair put 330 ps of delay cells on test_mode and broke its setup into the ring node
  set_false_path -hold -from $test_pins
  # into the ring domain the crossing limit would also count the pins' port budget, so they get the same two periods there
  set_max_delay [expr {2 * $core_period}] -from $test_pins -to [get_clocks clk_ring]

  # the flow times the tile inputs 8 ps harder than sign-off does, and the partitions' clock-to-output
  # arcs 2% slower: flat timing counts the tile budget from a partition register's clock and times
  # the partitions' own netlists, and it read tile_data[78] 4.1 ps and lane 0's pix_ready paths
  # 7.4 ps below what the top's own sign-off read with the partitions' views (run 84), so a top
  # repaired to its own margin of 5 ps alone can miss flat timing there; both hold from the tree
  # stage on, so that placement, and the tree that the trunk's correction depends on, stay as they
  # were, since with them in placement the trunk came out 13 ps off, a whole step of 24 ps left the
  # partitions 11 ps early, and hold repair put 615 cells on their ports (run 85)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}$core_outside -max [expr {$tile_budget + 8.0}] [get_ports {tile_valid tile_data*}]
    set_timing_derate -late -cell_delay 1.07 [get_cells {g_lane*u_lane u_gather}]
  }
}
