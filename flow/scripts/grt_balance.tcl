# registers at the ports that the global-route wires leave off the registers' mean move to a
# leaf nearer it, since the tree stage balances on placement estimates and a lane register that
# it held within tolerance came out 34 ps early on its routed clock, behind an input that then missed
source flow/scripts/ports.tcl
set balance_report [open $report_dir/grt_balance.txt w]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# the first cell behind a clock pin that is not a buffer: a clock gate or the port
proc gating_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set facing [dict create]
foreach pair [port_registers] {
  dict set facing [plain_name [[lindex $pair 0] getName]] both
}
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_name $port]]} {
    lappend data_inputs $port
  }
}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set name [plain_name [get_name $cell]]
    if {![dict exists $facing $name]} {
      dict set facing $name early
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [plain_name [get_name $cell]]
  if {![dict exists $facing $name]} {
    dict set facing $name late
  } elseif {[dict get $facing $name] eq "early"} {
    dict set facing $name both
  }
}

# leaves by clock: nets driven by a clock buffer whose loads are all register clock pins
set leaves {}
set registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || ![llength $sinks]} continue
  set times [lmap iterm $sinks {clock_arrival $iterm}]
  lassign [[$driver getInst] getLocation] x y
  set source [clock_source [lindex $sinks 0]]
  lappend leaves [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y [llength $sinks] [gating_root [lindex $sinks 0]]]
  foreach iterm $sinks time $times {
    dict lappend registers $source [list $iterm $time]
  }
}

# a leaf takes moved registers only up to this load, counting the moves, since 135 moves on
# the lane piled onto a few leaves and 93 clock pins then slewed past 60 ps at the typical corner
set limit [expr {[info exists cts_leaf_limit] ? $cts_leaf_limit : 30}]
set loads [dict create]
foreach leaf $leaves {
  dict set loads [[lindex $leaf 0] getName] [lindex $leaf 4]
}
set moved 0
dict for {source entries} $registers {
  set target [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
  puts $balance_report "$source registers [llength $entries] mean [format %.1f $target]"
  foreach entry $entries {
    lassign $entry iterm time
    set name [plain_name [[$iterm getInst] getName]]
    if {![dict exists $facing $name]} continue
    set side [dict get $facing $name]
    set error [expr {$time - $target}]
    if {!(($side ne "late" && $error < -$cts_port_tolerance) || ($side ne "early" && $error > $cts_port_tolerance))} continue
    lassign [[$iterm getInst] getLocation] x y
    set root [gating_root $iterm]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_time leaf_x leaf_y count leaf_root
      if {$leaf_root ne $root || [dict get $loads [$net getName]] >= $limit} continue
      set distance [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
      if {$distance > $cts_move_distance} continue
      set cost [expr {abs($leaf_time - $target) + $cts_wire_weight * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $leaf_time
      }
    }
    if {$best eq "" || abs($best_time - $target) >= abs($error) - 5.0} continue
    dict incr loads [[$iterm getNet] getName] -1
    $iterm disconnect
    $iterm connect $best
    dict incr loads [$best getName]
    incr moved
    puts $balance_report "$name at [format %.1f $time] to [$best getName] at [format %.1f $best_time]"
  }
}

# a leaf left with no load goes with its buffer, since the router stops on a driver without a guide
set removed 0
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  incr removed
}
puts $balance_report "moved $moved removed_leaves $removed"
close $balance_report

# the whole route again, which takes less than a minute here, since after the moved pins the
# estimator's parasitics were inconsistent (EST-0104) for the repair that follows, with an
# incremental route too, until they were estimated from placement once
if {$moved} {
  estimate_parasitics -placement
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/grt_congestion.rpt
  estimate_parasitics -global_routing
}
