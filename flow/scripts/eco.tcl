source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_route.odb
source flow/scripts/rename_nets.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# extracted parasitics at each corner
proc extract {name} {
  global out_dir corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }

  # the port budgets count from the mean arrival, so the SDC is read again on the extracted wires
  read_constraints
  set_propagated_clock [all_clocks]
}
define_process_corner -ext_model_index 0 X
extract 7_eco_before
set report [open $report_dir/eco.txt w]
puts $report "before setup_wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]]"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# setup on the extracted wires, by swaps to another flavour alone,
# so that no wire moves; buffering on the routed database stopped on its own routes (RSZ-0074),
# and rerouting a buffered port net crashed the router
# registers may change flavour here too, since with them barred the repair sized a register up
set eco_setup_margin 5.0
foreach vt [lrange $vt_flavours 1 end] {
  unset_dont_use [get_lib_cells "DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt"]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap

# a cell that the repair sized to another footprint keeps its own, since its wires stay
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set original [$db findMaster [lindex [dict get $before $name] 0]]
  if {[$original getWidth] != [[$inst getMaster] getWidth]} {
    $inst swapMaster $original
    incr kept
  }
}

# a swap that speeds a path below its hold bound is taken back, since setup repair does not watch hold
proc hold_cells {} {
  set found {}
  utl::teeStringBegin
  report_checks -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 -format full
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/\S+\s+\(} $line -> inst]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}
set reverted 0
extract 7_eco_swapped
for {set round 0} {$round < 4 && [sta::worst_slack -min] < 0} {incr round} {
  foreach name [hold_cells] {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name]} continue
    set master [lindex [dict get $before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $master]
      incr reverted
    }
  }
}
# the swaps go to a session of their own on the routed database, since extraction here dropped
# the router's patches and left thousands of minimum-area misses
set swaps [open $out_dir/7_eco_swaps.txt w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the repair added $name, which has no route"
  }
  set master [lindex [dict get $before $name] 0]
  if {$master ne [[$inst getMaster] getName]} {
    if {[[$db findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      error "the repair gave $name another footprint"
    }
    puts $swaps [list $name [[$inst getMaster] getName]]
    incr changed
  }
}
close $swaps
puts $report "swapped_cells $changed reverted_for_hold $reverted kept_footprint $kept"
puts $report "estimated setup_wns_ps [format %.1f [sta::worst_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $report
