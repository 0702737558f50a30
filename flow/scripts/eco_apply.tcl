source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl

# the probe of the router's pin access, in a session of its own (see below)
if {[info exists ::env(ECO_PROBE)]} {
  load_design $::env(ECO_PROBE)
  set_routing_layers -signal M2-$max_routing_layer -clock [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]-$max_routing_layer
  detailed_route -output_drc $report_dir/eco_probe_drc.rpt -droute_end_iter 3 -verbose 1
  exit
}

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

# the dummy loads that eco_clock.tcl stepped down for the registers' clock pins at the typical
# corner; they count as changed cells below, so they are legalized and their nets routed again
set file [open $out_dir/7_eco_clock.txt]
set clock_sizes 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    error "7_eco_clock.txt names $name as $master, which this database lacks"
  }
  $inst swapMaster [$db findMaster $master]
  incr clock_sizes
}
close $file

set_routing_layers -signal M2-$max_routing_layer -clock [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment
# the incremental route listens from here on, since nets that the repair made before it were
# never routed and came out open (ten hold-buffer nets of the gather)
global_route -start_incremental

# only real slew and load misses, since the flow's 15% margin buffered four lane nets whose reroute
# left 62 spacing misses
# and with buffers alone, since where the kit's hold cells serve hold repair (the top) it put an
# HB1xp67 on a net into a tile FIFO's registers, 210 ps at the slow corner, which took the top from
# +6.9 ps to -3.3 ps of setup once the buffer was kept (run 80); the level's own list returns after it
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells
repair_design -slew_margin 0 -cap_margin 0
unset_dont_use $delay_cells
set_dont_use $::dont_use_cells
# a buffer that the repair put on a long net gives way to a stronger driver of that net, since
# on the top it put an HB1xp67 delay cell 35 um along a 232 um net, which left a new 175 um net
# across the north band whose reroute shorted against its neighbours 76 times (run 61); a buffer
# whose driver is no buffer, and so has no stronger size of its footprint here, stays and is routed
# as a new cell, since the gather's buffer on a register's 62 um QN net gave way and left its far
# pin at 327 ps of slew at the slow corner, over the kit's 320 ps (run 72)
set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend inserted $inst
  }
}
set kept_buffers {}
if {[llength $inserted]} {
  set drivers {}
  set giving_way {}
  foreach inst $inserted {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $before [[$driver getInst] getName]]
        && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      lappend drivers [$driver getInst]
      lappend giving_way $inst
    } else {
      lappend kept_buffers [$inst getName]
    }
  }
  set inserted $giving_way
  set given_way_nets {}
  foreach inst $inserted {
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend given_way_nets [$net getName]
      }
    }
  }
  if {[llength $inserted]} {
    remove_buffers {*}[lmap inst $inserted {$inst getName}]
  }
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    set stronger [regsub {^BUFx[0-9]+f?_} $master BUFx12f_]
    if {$stronger ne $master && [$db findMaster $stronger] ne "NULL"} {
      $inst swapMaster [$db findMaster $stronger]
    }
  }
}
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
puts $eco_report "changed_cells [llength $changed] clock_dummy_loads_resized $clock_sizes"
puts $eco_report "slew_buffers_given_way [llength $inserted] slew_buffers_kept [llength $kept_buffers] slew_misses_left [sta::max_slew_violation_count]"

puts $eco_report "route_violation_nets [llength $drc_nets]"

# the nets of the given-way buffers are routed again, since the incremental route took them as
# changed and the top of trial run 70 kept a nine-pin net, whose driver was no buffer, without wires
if {[llength $inserted]} {
  foreach name $given_way_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend drc_nets $net
    }
  }
}

if {[llength $changed] || [llength $drc_nets]} {
  # unchanged cells stay where they are while the changed ones are legalized
  proc legalize {movable} {
    global block
    set statuses {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend statuses $inst
      }
    }
    detailed_placement
    foreach inst $statuses {
      $inst setPlacementStatus PLACED
    }
  }
  legalize $changed

  # a sized cell that the legalizer moves far, where no room was left beside it, takes back its
  # old size and place (in run 61 the legalizer moved a new delay cell of the slew repair 56 um);
  # a sized cell beside a pin that the router cannot reach is taken back after the probe below
  set eco_max_move [ord::microns_to_dbu 2.0]
  proc revert {insts} {
    global before db
    foreach inst $insts {
      lassign [dict get $before [$inst getName]] master x y
      $inst swapMaster [$db findMaster $master]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  proc moved_far {insts} {
    global before eco_max_move
    set far {}
    foreach inst $insts {
      if {![dict exists $before [$inst getName]]} continue
      lassign [dict get $before [$inst getName]] master x y
      lassign [$inst getLocation] nx ny
      if {abs($nx - $x) + abs($ny - $y) > $eco_max_move} {
        lappend far $inst
      }
    }
    return $far
  }
  set reverted_cells {}
  for {set round 0} {$round < 4} {incr round} {
    set far [moved_far $changed]
    if {![llength $far]} break
    revert $far
    lappend reverted_cells {*}[lmap inst $far {$inst getName}]
    legalize $changed
  }
  if {[llength [moved_far $changed]]} {
    error "the ECO's legalizer still moves [llength [moved_far $changed]] cells more than 2 um"
  }
  # a reverted cell that is back as it was needs no new route
  set changed [lmap inst $changed {
    set name [$inst getName]
    expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] ? [continue] : $inst}
  }]
  puts $eco_report "reverted_far [llength [lsort -unique $reverted_cells]] changed_after [llength $changed]"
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

  # a pin that loses its access point to the wires round it stops the router (DRT-1231) as its
  # first pass starts, even on the route stage's database unchanged (the top of run 61), and a
  # second route in the same session then starts from nothing, since the stopped one took the
  # wires with it: run 61's began at 8,618 violations and ended at 117 after 64 passes, where with
  # the blocked cell's nets routed again before the first route it began at 18; so a probe in a
  # session of its own, three passes on a copy of the database, finds those pins first (the lane of
  # trial run 70 stopped on a register's SI pin in its second pass, after a clean first one)
  reroute [concat [nets_of $changed] $drc_nets] 1
  set probe $out_dir/7_eco_probe.odb
  set clean 0
  for {set round 0} {$round < 6} {incr round} {
    write_db $probe
    set probe_log $out_dir/logs/7_eco_probe_$round.log
    set failed [catch {exec env LEVEL=$level THREADS=$::env(THREADS) ECO_PROBE=$probe \
      [info nameofexecutable] -no_init -no_splash -exit flow/scripts/eco_apply.tcl > $probe_log 2>@1}]
    set file [open $probe_log]
    set log [read $file]
    close $file
    set blocked {}
    foreach {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    if {![llength $blocked]} {
      if {$failed} {
        error "the ECO's probe of the router failed without a blocked pin, see $probe_log"
      }
      set clean 1
      break
    }
    puts $eco_report "probe $round: [llength $blocked] cells without access: [lmap inst $blocked {$inst getName}]"
    # a changed cell beside a blocked pin takes back its old size and place; only where no
    # changed cell stands beside it are the blocked cell's own nets routed again
    set near {}
    set reach [ord::microns_to_dbu 1.0]
    foreach cell $blocked {
      set box [$cell getBBox]
      foreach inst $changed {
        if {![dict exists $before [$inst getName]]} continue
        set other [$inst getBBox]
        if {[$other xMin] <= [$box xMax] + $reach && [$other xMax] >= [$box xMin] - $reach
            && [$other yMin] <= [$box yMax] + $reach && [$other yMax] >= [$box yMin] - $reach} {
          lappend near $inst
        }
      }
    }
    set near [lsort -unique $near]
    if {[llength $near]} {
      puts $eco_report "probe $round: [llength $near] changed cells beside them take back their old size and place: [lmap inst $near {$inst getName}]"
      set nets [nets_of $near]
      revert $near
      legalize $changed
      reroute [concat $nets [nets_of $near]]
    } else {
      reroute [nets_of $blocked]
    }
  }
  file delete $probe
  if {!$clean} {
    error "the ECO's probe still found pins without access after $round rounds"
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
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
