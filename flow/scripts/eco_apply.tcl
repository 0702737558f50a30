source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_route.odb
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# the swaps chosen on the extracted wires; their cells' nets lose their wires and are routed again
global_route -start_incremental
set file [open $out_dir/7_eco_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
}
close $file
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $out_dir/7_eco.odb

# figures on the extracted wires, after the database is written
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_eco_after.spef
}
read_constraints
set_propagated_clock [all_clocks]
set report [open $report_dir/eco.txt a]
puts $report "after setup_wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $report
