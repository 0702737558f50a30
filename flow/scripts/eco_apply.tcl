source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_route.odb
source flow/scripts/rename_nets.tcl

# the swaps chosen on the extracted wires
# the kit's flavours share every pin shape and differ only in their implant layer,
# so the routed wires stay as they are and no net is routed again
set file [open $out_dir/7_eco_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set new [$db findMaster $master]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$master has another footprint than [$old getName]"
  }
  $inst swapMaster $new
}
close $file
write_db $out_dir/7_eco.odb

# figures on the extracted wires, after the database is written
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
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
