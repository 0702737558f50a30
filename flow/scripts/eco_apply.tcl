source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_route.odb

# the signal nets of a violation that the route stage left are routed again here as well, since its
# last passes do not rip them up: the top's route of run 58 ended on one M3 spacing miss between
# a repair buffer's net and VSS after 30 passes on it; the report names the nets before
# they are renamed below
set route_drc $report_dir/route_drc.rpt
if {![file exists $route_drc]} {
  error "the route stage's violation report $route_drc is missing"
}
set file [open $route_drc]
set drc_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "the route stage's violation report names $name, which is no net"
  }
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set drc_nets [$net getName] $net
  }
}
close $file
set drc_nets [dict values $drc_nets]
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

# what the swaps left on the extracted wires is sized and buffered, and only the nets of the
# changed cells are routed again, in this session, which extracts nothing before its database is written;
# the swaps change no wire, so the extraction before them serves (see eco.tcl)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_eco_before.spef
}
read_constraints
set_propagated_clock [all_clocks]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal M2-$max_routing_layer -clock [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment
# the incremental route listens from here on, since nets that the repair made before it were
# never routed and came out open (ten hold-buffer nets of the gather)
global_route -start_incremental

# only real slew and load misses, since the flow's 15% margin buffered four lane nets whose reroute
# left 62 spacing misses
repair_design -slew_margin 0 -cap_margin 0
# the margins cover the new cells' own wires, which the extracted parasitics do not hold;
# at none, the top's hold repair went from -6.7 ps to -2.0 ps once routed; a slack that the swaps
# left positive is not repaired, since every change is routed again and on the lane three changed
# cells cost a scan-enable pin its access, 46 spacing misses and 36 ps of setup (run 48)
set eco_margin 5.0
if {[sta::worst_slack -max] < 0.0} {
  # sizing, flavour and pin swaps only, since new buffers on a routed block need room and routes;
  # the resizer took no move named for pin swaps in a sequence, and stopped (lane, run 48)
  repair_timing -setup -setup_margin $eco_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {[sta::worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $eco_margin -setup_margin 0 -allow_setup_violations
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set eco_report [open $report_dir/eco_route.txt w]
puts $eco_report "changed_cells [llength $changed]"

puts $eco_report "route_violation_nets [llength $drc_nets]"

if {[llength $changed] || [llength $drc_nets]} {
  # unchanged cells stay where they are while the changed ones are legalized
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend statuses $inst
    }
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  global_connect

  proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
    return [dict values $nets]
  }

  proc reroute {nets {listening 0}} {
    if {!$listening} {
      global_route -start_incremental
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    global_route -end_incremental
  }

  # a pin that loses its access point to the wires round it stops the router (DRT-1231),
  # so the nets of that pin's cell are routed again as well
  reroute [concat [nets_of $changed] $drc_nets] 1
  for {set round 0} {$round < 4} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set blocked {}
    foreach {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} "$log $message"] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    puts $eco_report "round $round: router stopped, [llength $blocked] cells without access"
    if {![llength $blocked]} {
      error "the ECO's detailed route failed: $message"
    }
    reroute [nets_of $blocked]
  }
  if {$failed} {
    error "the ECO's detailed route still failed after [expr {$round}] rounds"
  }
  set drc_count 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  puts $eco_report "drc_violations $drc_count"
  puts $eco_report "antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]"
}
if {![llength $changed] && ![llength $drc_nets]} {
  global_route -end_incremental
}
close $eco_report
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
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set eco_figures [open $report_dir/eco.txt a]
puts $eco_figures "after setup_wns_ps [format %.1f $setup_after] hold_wns_ps [format %.1f $hold_after]"
close $eco_figures
