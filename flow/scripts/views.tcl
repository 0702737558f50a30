source flow/scripts/setup.tcl
set stage 8_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
load_design $out_dir/$stage.odb
set corner [lindex $corners 0]

# the model counts no port driver into its arcs, and the built tree sets the port budgets
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "5_place"}]
read_constraints
set_parasitics
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${top_module}_$corner $out_dir/views/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
}

# the mean clock latency of the registers behind each clock port, which the top's tree allows for
set latency [open $out_dir/views/${top_module}_${corner}_latency.txt w]
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set times {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    if {[clock_source [$inst findITerm CLK]] ne $port} continue
    lappend times [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
  puts $latency "$port [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]"
}
close $latency

