# The register clock pins' slew of one level at one corner, on the tree stage's placement estimate
# (STAGE=cts) or on global-route wires routed again in this session (STAGE=grt), for judging a
# clock change before detailed routing; it counts the pins over the plan's 60 ps (runs/closure2.rst).
# Usage, from the checkout: LEVEL=pyr_gather THREADS=2 CORNERS=typical STAGE=grt openroad -exit checks/stage_clock_pins.tcl
source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
set stage $::env(STAGE)
if {$stage ni {cts grt}} {
  error "STAGE is cts or grt, not $stage"
}
load_design $out_dir/[expr {$stage eq "cts" ? "6_cts.odb" : "7_grt.odb"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  if {![info exists clock_bottom_layer]} {
    set clock_bottom_layer M4
  }
  set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}
set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -clock_pins]
if {![llength $pins]} {
  error "no register clock pin"
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "$level $stage [lindex $corners 0]: [llength $pins] clock pins, $over over 60 ps, worst [format %.1f $worst] ps at $worst_pin"
