source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
source flow/scripts/checks.tcl
load_design $out_dir/5_place.odb
read_constraints
set_parasitics
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# macro clock pins leave the tree builder's view, since it would put them on a
# macro tree of their own, clocked apart from the registers they exchange data with
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch -exact $partition_modules [[$inst getMaster] getName]] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

if {[info exists cts_before_tree]} {
  source $cts_before_tree
}

# the project's tree: sized buffers of the first flavour, clock wires estimated on M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets {*}$cts_extra_args

# a small buffer at each clock port drives the wire to the tree's root, since the port's
# driver took 160 to 200 ps to charge that wire and the root buffers' inputs
set port_buffer_master [$db findMaster $cts_port_buffer]
foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend root_pins $iterm
    }
  }
  set port_buffer [odb::dbInst_create $block $port_buffer_master [$block makeNewInstName NULL clkport]]
  set root_net [odb::dbNet_create $block [$block makeNewNetName NULL clkport]]
  $root_net setSigType CLOCK
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $root_net

  # a root far from the port takes a buffered trunk, since one port buffer on 85 to 120 um of
  # wire gave the roots 97 to 153 ps of slew against the SDC's 80
  if {![llength $root_pins]} continue
  set centre_x 0
  set centre_y 0
  foreach iterm $root_pins {
    lassign [[$iterm getInst] getLocation] root_x root_y
    set centre_x [expr {$centre_x + $root_x / double([llength $root_pins])}]
    set centre_y [expr {$centre_y + $root_y / double([llength $root_pins])}]
  }
  set distance [ord::dbu_to_microns [expr {int(abs($centre_x - $x) + abs($centre_y - $y))}]]
  set count [expr {int(ceil($distance / $cts_trunk_length))}]
  if {$count < 2} continue
  set trunk_master [$db findMaster [lindex $cts_buffers 0]]
  set trunk_net $root_net
  for {set step 1} {$step <= $count} {incr step} {
    set trunk [odb::dbInst_create $block $trunk_master [$block makeNewInstName NULL clktrunk]]
    $trunk setLocation [expr {int($x + ($centre_x - $x) * $step / $count)}] [expr {int($y + ($centre_y - $y) * $step / $count)}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block [$block makeNewNetName NULL clktrunk]]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
  }
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  puts "$port trunk of $count buffers over [format %.1f $distance] um"
}

# port registers, which sign-off holds to the registers' mean more closely than the rest
source flow/scripts/ports.tcl
set port_register_names [dict create]
foreach pair [port_registers] {
  dict set port_register_names [string map {\\ {}} [[lindex $pair 0] getName]] 1
}

# registers that capture from a data input through logic may not be early, and registers that
# launch to an output may not be late, since the port budgets count from the mean and a lane
# register 34 ps early missed a pix_valid path by 22 ps at global route
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set input_facing [dict create]
set output_facing [dict create]
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    dict set input_facing [string map {\\ {}} [get_name $cell]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set output_facing [string map {\\ {}} [get_name $cell]] 1
}
puts "registers facing inputs [dict size $input_facing], facing outputs [dict size $output_facing]"
proc off_target {iterm time target} {
  global port_register_names input_facing output_facing cts_register_tolerance cts_port_tolerance
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[dict exists $port_register_names $name]} {
    return [expr {abs($time - $target) > $cts_port_tolerance}]
  }
  if {[dict exists $input_facing $name] && $time < $target - $cts_port_tolerance} {
    return 1
  }
  if {[dict exists $output_facing $name] && $time > $target + $cts_port_tolerance} {
    return 1
  }
  return [expr {abs($time - $target) > $cts_register_tolerance}]
}

# the tree's arrival at a pin, at the slow corner
proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# nets reached from a net through buffers alone, and the pins they end on
proc buffered_tree {net} {
  set nets {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates and macros move to the tree net whose arrival lets their branches meet the
# registers' mean, since the tree builder clocks gated branches about 100 ps late
set balance [open $report_dir/cts_balance.txt w]


foreach port $clock_ports {
  lassign [buffered_tree [[$block findBTerm $port] getNet]] nets sinks
  set register_arrivals {}
  set registers {}
  set gates {}
  set partition_pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[lsearch -exact $partition_modules [[$inst getMaster] getName]] >= 0} {
      lappend partition_pins $iterm
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
      lappend register_arrivals [arrival $iterm]
    }
  }
  set target [mean $register_arrivals]
  puts $balance "$port registers [llength $register_arrivals] mean [format %.1f $target] min [format %.1f [tcl::mathfunc::min {*}$register_arrivals]] max [format %.1f [tcl::mathfunc::max {*}$register_arrivals]]"

  set candidates {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads [arrival $iterm]
      }
    }
    if {![llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    lappend candidates [list $net [tcl::mathfunc::min {*}$loads] $x $y]
  }

  set moves {}
  foreach iterm $gates {
    set inst [$iterm getInst]
    lassign [buffered_tree [[$inst findITerm GCLK] getNet]] gated_nets gated_sinks
    set gated_arrivals [lmap sink $gated_sinks {arrival $sink}]
    lappend moves [list [list $iterm] [expr {$target - ([mean $gated_arrivals] - [arrival $iterm])}] 1]
  }
  foreach iterm $registers time $register_arrivals {
    if {[off_target $iterm $time $target]} {
      lappend moves [list [list $iterm] $target 0]
    }
  }
  set macro_pins [dict create]
  foreach entry $macro_clock_pins {
    lassign $entry iterm root
    if {$root eq [[$block findBTerm $port] getNet]} {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    }
  }
  dict for {name iterms} $macro_pins {
    lappend moves [list $iterms [expr {$target - $cts_macro_advance}] 1]
  }

  # a partition's clock pin leads the top's registers by the mean latency of the
  # partition's own registers, so that both sides of every port register meet
  foreach iterm $partition_pins {
    set partition [[[$iterm getInst] getMaster] getName]
    set file [open build/$partition/views/${partition}_[lindex $corners 0]_latency.txt]
    set latency ""
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq [[$iterm getMTerm] getName]} {
        set latency [lindex $line 1]
      }
    }
    close $file
    if {$latency eq ""} {
      error "the view of $partition gives no latency behind [[$iterm getMTerm] getName]"
    }
    lappend moves [list [list $iterm] [expr {$target - $latency}] 2]
  }

  # a gate or a macro gets a buffer of its own beside it, so that it loads no upper net
  set master [$db findMaster [lindex $cts_buffers 0]]
  set partition_moves {}
  foreach move $moves {
    lassign $move iterms wanted kind
    set buffered [expr {$kind > 0}]
    set iterm [lindex $iterms 0]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set goal [expr {$buffered ? $wanted - $cts_buffer_delay : $wanted}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net time cx cy
      set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
      if {!$buffered && $distance > $cts_move_distance} continue
      if {!$buffered && [info exists cts_leaf_limit] && [llength [$net getITerms]] > $cts_leaf_limit} continue
      set cost [expr {abs($time - $goal) + $cts_wire_weight * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $time
      }
    }
    if {$best eq ""} continue
    set sink_net $best
    if {$buffered} {
      set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL clkbal]]
      set sink_net [odb::dbNet_create $block [$block makeNewNetName NULL clkbal]]
      $sink_net setSigType CLOCK
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $sink_net
      if {$kind == 2} {
        lappend partition_moves [list $iterm $buffer $wanted $best_time]
      }
    }
    foreach pin $iterms {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $sink_net
    }
    puts $balance "[[$iterm getInst] getName] wants [format %.1f $wanted] from [$best getName] at [format %.1f $best_time][expr {$buffered ? " through a buffer" : ""}]"
  }

  # a partition pin's wire from its tree net is long and only timed once built, so its
  # buffer moves to a tree net earlier or later by the error
  for {set round 0} {$round < 2 && [llength $partition_moves]} {incr round} {
    estimate_parasitics -placement
    set refined {}
    foreach entry $partition_moves {
      lassign $entry iterm buffer wanted source_time
      set error [expr {[arrival $iterm] - $wanted}]
      if {abs($error) > 10.0} {
        lassign [$buffer getLocation] x y
        set goal [expr {$source_time - $error}]
        set best ""
        foreach candidate $candidates {
          lassign $candidate net time cx cy
          set cost [expr {abs($time - $goal) + $cts_wire_weight * [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]}]
          if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set source_time $time
          }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        puts $balance "[[$iterm getInst] getName] at [format %.1f [expr {$wanted + $error}]] moves to [$best getName] at [format %.1f $source_time]"
      }
      lappend refined [list $iterm $buffer $wanted $source_time]
    }
    set partition_moves $refined
  }
}

# buffers left without a load go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# registers still far from the mean move to a leaf nearer it, within their own branch
proc tree_registers {sinks} {
  set registers {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc leaf_candidates {nets} {
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set times {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_clock_buffer [$iterm getInst]]} {
        lappend times [arrival $iterm]
      }
    }
    if {[llength $times]} {
      lassign [[$driver getInst] getLocation] x y
      lappend candidates [list $net [mean $times] $x $y]
    }
  }
  return $candidates
}

# a leaf further than the move distance is left out, since the long wire to it broke the clock pins' slew
proc move_outliers {nets registers target} {
  global cts_wire_weight cts_move_distance cts_leaf_limit balance
  set candidates [leaf_candidates $nets]
  foreach iterm $registers {
    set time [arrival $iterm]
    if {![off_target $iterm $time $target]} continue
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net net_time cx cy
      set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
      if {$distance > $cts_move_distance} continue
      if {[info exists cts_leaf_limit] && [llength [$net getITerms]] > $cts_leaf_limit} continue
      set cost [expr {abs($net_time - $target) + $cts_wire_weight * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $net_time
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    puts $balance "[[$iterm getInst] getName] at [format %.1f $time] to [$best getName] at [format %.1f $best_time]"
  }
}

proc register_arrivals {port} {
  global block
  lassign [buffered_tree [[$block findBTerm $port] getNet]] nets sinks
  set times [lmap iterm [tree_registers $sinks] {arrival $iterm}]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [buffered_tree [[$inst findITerm GCLK] getNet]] gated_nets gated_sinks
      lappend times {*}[lmap sink [tree_registers $gated_sinks] {arrival $sink}]
    }
  }
  return $times
}

foreach port $clock_ports {
  set target [mean [register_arrivals $port]]
  lassign [buffered_tree [[$block findBTerm $port] getNet]] nets sinks
  move_outliers $nets [tree_registers $sinks] $target
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [buffered_tree [[$inst findITerm GCLK] getNet]] gated_nets gated_sinks
      move_outliers $gated_nets [tree_registers $gated_sinks] $target
    }
  }
}
# a leaf whose registers spread wide is split by location, since one gated leaf of the gather
# drove 15 registers over 81 um with 68 ps of slew at the typical corner; the twin stands
# beside the leaf's buffer, on the wire that its tree net already has, since twins placed
# at their half's centre took wires of 50 to 125 um from the tree net, with up to 205 ps
# of slew at their inputs (runs 45 and 47)
proc leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set split_count 0
set pending {}
foreach inst [$block getInsts] {
  if {[is_clock_buffer $inst]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending buffer]
  set net [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getInst] eq $buffer} continue
    if {[is_clock_buffer [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 0
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 2} continue
  lassign [leaf_span $sinks] span_x span_y
  if {[ord::dbu_to_microns [expr {$span_x + $span_y}]] <= $cts_leaf_span} continue
  set index [expr {$span_x > $span_y ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
  }} $index] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set moved [lrange $sorted $half end]
  set twin [odb::dbInst_create $block [$buffer getMaster] [$block makeNewInstName NULL clksplit]]
  set twin_net [odb::dbNet_create $block [$block makeNewNetName NULL clksplit]]
  $twin_net setSigType CLOCK
  lassign [$buffer getLocation] x y
  # a level may pull the twin part way to the centre of the registers it takes (cts_twin_pull,
  # 0 to 1): the gather's twins beside their leaf's buffer drove registers up to 97.6 um away (run
  # 49), and at 0.5 its clock pins all kept under 60 ps at the typical corner at global route (run 53)
  if {[info exists cts_twin_pull] && $cts_twin_pull > 0} {
    set xs [lmap iterm $moved {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $moved {lindex [[$iterm getInst] getLocation] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {int($x + $cts_twin_pull * ($cx - $x))}]
    set y [expr {int($y + $cts_twin_pull * ($cy - $y))}]
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr split_count
  lappend pending $buffer $twin
}
puts $balance "leaves split by location: $split_count"

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

if {[info exists cts_after_tree]} {
  source $cts_after_tree
}

# arrivals after the moves
foreach port $clock_ports {
  lassign [buffered_tree [[$block findBTerm $port] getNet]] nets sinks
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [buffered_tree [[$inst findITerm GCLK] getNet]] gated_nets gated_sinks
      set times [lmap sink [tree_registers $gated_sinks] {arrival $sink}]
      puts $balance "[$inst getName] branch mean [format %.1f [mean $times]] registers [llength $times]"
    } elseif {[[$inst getMaster] isBlock]} {
      puts $balance "[$inst getName]/[[$iterm getMTerm] getName] at [format %.1f [arrival $iterm]]"
    }
  }
  set all [register_arrivals $port]
  puts $balance "$port after: registers [llength $all] mean [format %.1f [mean $all]] min [format %.1f [tcl::mathfunc::min {*}$all]] max [format %.1f [tcl::mathfunc::max {*}$all]]"
}
close $balance

# the built tree, with port budgets from the registers' mean arrival
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -hold_margin $hold_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -allow_setup_violations -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

write_db $out_dir/6_cts.odb

# figures at both corners with estimated wires
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold_paths.txt
set report [open $report_dir/cts.txt w]
puts $report "cells [llength [$block getInsts]]"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $report
