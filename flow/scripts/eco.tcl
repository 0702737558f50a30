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

# a swap that speeds a path below its hold bound is taken back one flavour at a time, since setup
# repair does not watch hold; the bound keeps 1 ps, since sign-off read the lane's accepted_first
# 0.4 ps lower than the flow's extraction, where a hold buffer swapped from R to SL left +0.2 ps (run 54)
set eco_hold_floor 1.0
proc hold_cells {} {
  set found {}
  utl::teeStringBegin
  report_checks -path_delay min -slack_max $::eco_hold_floor -group_path_count 1000 -endpoint_path_count 1 -format full
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/\S+\s+\(} $line -> inst]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}
set reverted 0
# the swaps leave every wire as it is, so the extraction before them is read again: a second
# extraction in this session, after the resizer had run with the incremental router listening,
# read the lane's worst setup at +2.7 ps with its one swap taken back, where the extractions before
# and after the stage read -4.0 ps (run 48), and the top's at +6.0 ps against -61.4 ps before
# (run 47), as if the nets of the swapped cells had lost their wires
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_eco_before.spef
}
read_constraints
set_propagated_clock [all_clocks]
# flavours from the slowest to the fastest
proc flavour_rank {master} {
  regexp {_75t_([A-Z]+)$} $master -> flavour
  return [lsearch -exact {R L SL} $flavour]
}
for {set round 0} {$round < 4 && [sta::worst_slack -min] < $eco_hold_floor} {incr round} {
  foreach name [hold_cells] {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name]} continue
    set master [lindex [dict get $before $name] 0]
    set current [[$inst getMaster] getName]
    if {$master ne $current} {
      set step [expr {[flavour_rank $current] - 1}]
      set slower [regsub {_75t_[A-Z]+$} $current _75t_[lindex {R L SL} $step]]
      if {$step > [flavour_rank $master] && [$db findMaster $slower] ne "NULL"} {
        $inst swapMaster [$db findMaster $slower]
      } else {
        $inst swapMaster [$db findMaster $master]
      }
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
