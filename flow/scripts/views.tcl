source flow/scripts/setup.tcl
load_design $out_dir/5_place.odb
set corner [lindex $corners 0]

# the model counts no port driver into its arcs
set ::timing_view 1
read_constraints
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${top_module}_$corner $out_dir/views/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
}
