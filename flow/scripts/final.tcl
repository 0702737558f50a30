source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_eco.odb

# fill, supplies, and the hand-off netlist and DEF
# each flavour's rows take its own fill, since the implant must match
set fill_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

source flow/scripts/rename_nets.tcl
write_db $out_dir/8_final.odb
write_verilog -remove_cells [lmap master $fill_cells {set master}] $out_dir/8_final.v
write_def $out_dir/8_final.def

# extracted parasitics and figures at each corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_final.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold_paths.txt
report_clock_skew > $report_dir/final_skew.txt
set report [open $report_dir/final.txt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $report
set die [$block getDieArea]
save_image -resolution [expr {max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]]) / 1600.0}] $report_dir/final.png
