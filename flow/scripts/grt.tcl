source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
source flow/scripts/checks.tcl
load_design $out_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
# clock routes start on M4 unless a level names a higher layer
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment

proc route_incremental {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::report_dir/grt_congestion_incremental.rpt
}

utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow -1
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

# electrical, then timing repair with global-route wires
estimate_parasitics -global_routing
if {[info exists grt_after_route]} {
  source $grt_after_route
}
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
route_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -hold_margin $hold_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -allow_setup_violations -max_buffer_percent 40
route_incremental
check_placement -verbose
global_connect

# antennas by the router's rules, before any detailed wire exists
estimate_parasitics -global_routing
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.txt]

write_db $out_dir/7_grt.odb
write_guides $out_dir/7_grt.guide

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/grt_hold_paths.txt
set report [open $report_dir/grt.txt w]
puts $report "cells [llength [$block getInsts]]"
puts $report "overflow_first $overflow"
puts $report "antenna_nets $antenna_nets"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $report
set die [$block getDieArea]
save_image -resolution [expr {max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]]) / 1600.0}] $report_dir/grt.png
