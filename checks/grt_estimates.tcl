# Setup and hold slack of every register data pin and output of a level, on one kind of parasitics,
# for comparing the global-route estimates with the extraction of the routed database
# (runs/closure2.rst, "Which global-route estimate to believe"). Usage, from the checkout:
#   LEVEL=pyr_lane THREADS=4 ESTIMATE=routes|guides|extracted OUT=file openroad -exit checks/grt_estimates.tcl
# routes: the global-route database routed again in this session; guides: its guide file read back;
# extracted: the routed database with the ECO stage's extraction before any change.
source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
set estimate $::env(ESTIMATE)
if {$estimate ni {routes guides extracted}} {
  error "ESTIMATE is routes, guides or extracted, not $estimate"
}
load_design $out_dir/[expr {$estimate eq "extracted" ? "7_route.odb" : "7_grt.odb"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
if {$estimate eq "routes"} {
  set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} elseif {$estimate eq "guides"} {
  read_guides $out_dir/7_grt.guide
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $out_dir/7_eco_before.spef
  }
}
# the port budgets count from the mean arrival on these wires
read_constraints
set_propagated_clock [all_clocks]
puts "$estimate setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
set file [open $::env(OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $file "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $file
