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

# leaves and wide branches are bounded in span by location (doc/plan.rst, clock tree sizing)
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc span_of {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centre_of {places} {
  set count [expr {double([llength $places])}]
  return [list [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count)}] \
    [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count)}]]
}

# loads halved along the wider side until each group spans the limit or less
proc load_groups {loads limit {size 0}} {
  set places [lmap iterm $loads {pin_place $iterm}]
  if {[llength $loads] <= 1 || ([span_of $places] <= $limit && ($size == 0 || [llength $loads] <= $size))} {
    return [list $loads]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $loads place $places {list [lindex $place $index] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [load_groups [lmap entry [lrange $keyed 0 $half-1] {lindex $entry 1}] $limit $size] \
    [load_groups [lmap entry [lrange $keyed $half end] {lindex $entry 1}] $limit $size]]
}

proc new_group_buffer {group input {place {}}} {
  global block cts_split_master
  if {![llength $place]} {
    set place [centre_of [lmap iterm $group {pin_place $iterm}]]
  }
  lassign $place x y
  set buffer [odb::dbInst_create $block $cts_split_master [$block makeNewInstName NULL clksplit]]
  set net [odb::dbNet_create $block [$block makeNewNetName NULL clksplit]]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# the net above a chain of clock buffers: a clock gate's output, or the port
# a partition stands in the way of a clock wire between two points when it spans the gap between
# them across the whole of their other extent, so that every shortest route crosses it; the
# partitions take every layer that the clock uses, and at the top a leaf in the west channel that
# hung on a branch in the east one went round the gather through the south band and read 88.7 ps
# at its buffer's input on global-route wires (trial of the branch split on run 72's placement)
proc partition_between {x1 y1 x2 y2} {
  global block partition_modules partition_boxes
  if {![info exists partition_boxes]} {
    set partition_boxes {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $partition_modules [[$inst getMaster] getName]] < 0} continue
      set box [$inst getBBox]
      lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $partition_boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) < $left && max($x1, $x2) > $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
      return 1
    }
    if {min($y1, $y2) < $bottom && max($y1, $y2) > $top && min($x1, $x2) >= $left && max($x1, $x2) <= $right} {
      return 1
    }
  }
  return 0
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a tree below a net, built by quartering its leaf groups: every group passes the same number of
# buffers, each standing at the centre of the groups it serves
proc halve_groups {groups} {
  set centres [lmap group $groups {centre_of [lmap iterm $group {pin_place $iterm}]}]
  set index [expr {[span_of [lmap centre $centres {list [lindex $centre 0] 0}]] >= [span_of [lmap centre $centres {list 0 [lindex $centre 1]}]] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap group $groups centre $centres {list [lindex $centre $index] $group}]]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap entry [lrange $keyed 0 $half-1] {lindex $entry 1}] [lmap entry [lrange $keyed $half end] {lindex $entry 1}]]
}

proc build_tree {groups input levels} {
  if {$levels == 0} {
    new_group_buffer [lindex $groups 0] $input
    return
  }
  if {[llength $groups] == 1} {
    set halves [list $groups]
  } else {
    set halves {}
    foreach half [halve_groups $groups] {
      if {[llength $half] > 1 && [llength $groups] > 2} {
        lappend halves {*}[halve_groups $half]
      } else {
        lappend halves $half
      }
    }
  }
  # a level whose buffers stand further than the feed length from their driver gets repeaters,
  # the same number on every branch of it, since a gated tree's head drove 134 um (gather, trial run 70)
  global cts_feed_length
  lassign [[[$input getFirstOutput] getInst] getLocation] from_x from_y
  set places [lmap half $halves {centre_of [lmap iterm [concat {*}$half] {pin_place $iterm}]}]
  set reach [tcl::mathfunc::max {*}[lmap place $places {ord::dbu_to_microns [expr {abs([lindex $place 0] - $from_x) + abs([lindex $place 1] - $from_y)}]}]]
  set count [expr {max(1, int(ceil($reach / $cts_feed_length)))}]
  foreach half $halves place $places {
    lassign $place x y
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [new_group_buffer {} $net [list [expr {int($from_x + ($x - $from_x) * $step / $count)}] [expr {int($from_y + ($y - $from_y) * $step / $count)}]]]
      set net [[$buffer findITerm Y] getNet]
    }
    build_tree $half $net [expr {$levels - 1}]
  }
}

# the clock gate's own tree, taken down and built again from its registers
proc rebuild_gated_tree {net} {
  global balance cts_leaf_span cts_cluster_size
  lassign [buffered_tree $net] nets sinks
  foreach tree_net $nets {
    if {$tree_net eq $net} continue
    set driver [[$tree_net getFirstOutput] getInst]
    foreach iterm [net_loads $tree_net] {
      $iterm disconnect
    }
    odb::dbNet_destroy $tree_net
    odb::dbInst_destroy $driver
  }
  foreach iterm [net_loads $net] {
    $iterm disconnect
  }
  set groups [load_groups $sinks $cts_leaf_span $cts_cluster_size]
  set levels [expr {int(ceil(log([llength $groups]) / log(4) - 1e-9))}]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set head [new_group_buffer {} $net [list $x $y]]
  build_tree $groups [[$head findITerm Y] getNet] $levels
  puts $balance "[$net getName]: [llength $sinks] registers in [llength $groups] leaves under [expr {$levels + 1}] levels"
}

proc tree_leaves {} {
  global block
  set leaves {}
  set parents [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set loads [net_loads $net]
    set sinks [lmap iterm $loads {expr {[is_clock_buffer [$iterm getInst]] ? [continue] : $iterm}}]
    if {![llength $sinks] || [llength $sinks] < [llength $loads]} continue
    lappend leaves $net
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && [is_clock_buffer [$parent_driver getInst]]} {
      dict set parents [tree_root $parent] [$parent getName] [list $parent [[$parent_driver getInst] getLocation]]
    }
  }
  return [list $leaves $parents]
}

proc bound_tree {} {
  global block balance cts_leaf_span cts_branch_span cts_cluster_size cts_leaf_size cts_branch_size cts_feed_length

  # a clock gate whose tree has a wide leaf gets a tree of its own, since the tree builder leaves the
  # sinks of a small gated net unclustered, and its leaves spread up to 113 um (gather, trial run 70)
  lassign [tree_leaves] leaves parents
  set rebuilt [dict create]
  foreach net $leaves {
    set driver [$net getFirstOutput]
    set places [concat [list [[$driver getInst] getLocation]] [lmap iterm [net_loads $net] {pin_place $iterm}]]
    if {[span_of $places] <= $cts_leaf_span} continue
    set key [tree_root [[[$driver getInst] findITerm A] getNet]]
    set gate [[$block findNet $key] getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      dict set rebuilt $key 1
    }
  }
  foreach key [dict keys $rebuilt] {
    rebuild_gated_tree [$block findNet $key]
  }

  # leaves, and the nets one level above them, by tree
  lassign [tree_leaves] leaves parents

  # a wide leaf is clustered again, each group on a buffer of its own at its centre that hangs on the
  # nearest net of the level above, so its registers keep the tree's depth
  set regrouped 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    set loads [net_loads $net]
    set places [concat [list [[$driver getInst] getLocation]] [lmap iterm $loads {pin_place $iterm}]]
    if {[span_of $places] <= $cts_leaf_span && [llength $loads] <= $cts_leaf_size} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    set key [tree_root $parent]
    if {![dict exists $parents $key]} continue
    set groups [load_groups $loads $cts_leaf_span $cts_cluster_size]

    # a parent net takes no more than the branch size of buffers, since one BUFx24 that took 33 of
    # them over 45 um gave their inputs 96 ps (gather, trial run 70); with no parent in reach the
    # leaf's own buffer drives the groups
    set hung 0
    foreach group $groups {
      lassign [centre_of [lmap iterm $group {pin_place $iterm}]] x y
      set best ""
      dict for {name entry} [dict get $parents $key] {
        lassign $entry candidate place
        if {[llength [net_loads $candidate]] >= $cts_branch_size} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {[ord::dbu_to_microns $distance] > $cts_feed_length} continue
        if {[partition_between [lindex $place 0] [lindex $place 1] $x $y]} continue
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        set best $net
      } else {
        incr hung
      }
      new_group_buffer $group $best
    }
    puts $balance "[$net getName] (span [format %.1f [span_of $places]] um) regrouped into [llength $groups] leaves, [expr {[llength $groups] - $hung}] under its own buffer"
    if {![llength [net_loads $net]]} {
      set inst [$driver getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
    incr regrouped
  }

  # a branch of many buffers over a wide area gains a level of group buffers, which every load
  # under it passes alike; the tree builder's own branches of two to four buffers stay as built
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    # the tree builder's dummy loads, whose outputs drive nothing, stay where they are
    set loads {}
    set buffers 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend loads $iterm
      } elseif {[llength [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]]} {
        set buffers 0
      }
    }
    if {!$buffers || [llength $loads] < 5} continue
    set places [concat [list [[$driver getInst] getLocation]] [lmap iterm $loads {pin_place $iterm}]]
    if {[span_of $places] <= $cts_branch_span} continue
    set groups [load_groups $loads [expr {$cts_branch_span / 2.0}]]
    if {[llength $groups] < 2 || [llength $groups] == [llength $loads]} continue
    # the group buffers hang on the branch net itself, which therefore spans their centres; where
    # that is still wider than the branch span, a group buffer stands no further than half the
    # branch span from the driver, on the line to its group's centre, and its own net takes the rest
    # of the way, so the tree keeps its depth: the top's 153 um branch split into five groups left
    # its net 136 um wide and a group buffer's input at 84.3 ps of slew at the slow corner (run 72),
    # and feeding the groups through repeaters in place of this took the top's registers from 71 to
    # 98 ps of spread and its hold buffers from 1,323 to 2,137 at the tree
    lassign [[$driver getInst] getLocation] from_x from_y
    set centres [lmap group $groups {centre_of [lmap iterm $group {pin_place $iterm}]}]
    set pulled 0
    if {[span_of [concat [list [list $from_x $from_y]] $centres]] > $cts_branch_span} {
      set reach [expr {$cts_branch_span / 2.0}]
      set centres [lmap place $centres {
        lassign $place x y
        set distance [ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]]
        if {$distance <= $reach} {
          set place
        } else {
          incr pulled
          list [expr {int($from_x + ($x - $from_x) * $reach / $distance)}] [expr {int($from_y + ($y - $from_y) * $reach / $distance)}]
        }
      }]
    }
    foreach group $groups place $centres {
      new_group_buffer $group $net $place
    }
    puts $balance "[$net getName] (branch of [llength $loads], span [format %.1f [span_of $places]] um) split into [llength $groups] groups, $pulled of them buffered within [format %.1f [expr {$cts_branch_span / 2.0}]] um of the driver"
    incr split
  }
  return [list $regrouped $split]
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

set balance [open $report_dir/cts_balance.txt w]
set cts_split_master [$db findMaster [lindex $cts_buffers 0]]
lassign [bound_tree] regrouped split
puts $balance "leaves regrouped $regrouped, branches split $split"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates and macros move to the tree net whose arrival lets their branches meet the
# registers' mean, since the tree builder clocks gated branches about 100 ps late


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
  # each macro clock pin gets a buffer of its own, since one buffer on both 25 fF pins of the lower
  # register file reached only 5 um of wire within the limit, and stood 23 um away (run 68)
  dict for {name iterms} $macro_pins {
    foreach iterm $iterms {
      lappend moves [list [list $iterm] [expr {$target - $cts_macro_advance}] 1]
    }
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
  # a macro's buffer is the root size, which drives a 25 fF pin over the rows' distance from a stacked macro's pin
  set master [$db findMaster [lindex $cts_buffers 0]]
  set macro_master [$db findMaster $cts_root_buffer]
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
      if {[partition_between $cx $cy $x $y]} continue
      if {!$buffered && [info exists cts_leaf_limit] && [llength [$net getITerms]] > $cts_leaf_limit} continue

      # a macro's buffer far from the net is fed through repeaters later, which it waits for; a feed
      # of more than two took its macros 214 um from the clock port (trial run 70)
      if {$kind == 1 && [[[$iterm getInst] getMaster] isBlock] && $distance > $cts_feed_length} {
        if {$distance > 2 * $cts_feed_length} continue
        set time [expr {$time + ceil($distance / $cts_feed_length) * $cts_buffer_delay}]
      }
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
      set buffer [odb::dbInst_create $block [expr {$kind == 1 && [[[$iterm getInst] getMaster] isBlock] ? $macro_master : $master}] [$block makeNewInstName NULL clkbal]]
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

# macros' buffers far from the net they tap get a feed of repeaters, one for each group of them
# that lies close together, since the lane's macros fed from the root over 100 um read 80.3 ps at
# their buffers (run 68); the gates' buffers stand near enough to their nets
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [net_loads $net] {
    if {![string match clkbal* [[$iterm getInst] getName]]} continue
    set fed [[[[$iterm getInst] findITerm Y] getNet] getITerms]
    if {![[[[lindex [lmap load $fed {expr {[[$load getMTerm] getIoType] eq "INPUT" ? $load : [continue]}}] 0] getInst] getMaster] isBlock]} continue
    lassign [pin_place $iterm] x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $cts_feed_length} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue

  # the nearest group first, each feed starting at the nearest repeater already laid
  set groups {}
  foreach group [load_groups $far $cts_leaf_span] {
    lassign [centre_of [lmap iterm $group {pin_place $iterm}]] x y
    lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
  }
  set nodes [list [list $net $driver_x $driver_y]]
  foreach entry [lsort -integer -index 0 $groups] {
    lassign $entry -> x y group
    set best ""
    foreach node $nodes {
      lassign $node node_net node_x node_y
      set reach [expr {abs($x - $node_x) + abs($y - $node_y)}]
      if {$best eq "" || $reach < $best_reach} {
        set best $node
        set best_reach $reach
      }
    }
    lassign $best feed from_x from_y
    set distance [ord::dbu_to_microns $best_reach]
    set count [expr {max(1, int(ceil($distance / $cts_feed_length)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set repeater [odb::dbInst_create $block $cts_split_master [$block makeNewInstName NULL clkfeed]]
      set repeater_x [expr {int($from_x + ($x - $from_x) * $step / $count)}]
      set repeater_y [expr {int($from_y + ($y - $from_y) * $step / $count)}]
      $repeater setLocation $repeater_x $repeater_y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block [$block makeNewNetName NULL clkfeed]]
      $feed setSigType CLOCK
      [$repeater findITerm Y] connect $feed
      lappend nodes [list $feed $repeater_x $repeater_y]
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    puts $balance "[llength $group] balancing buffers [format %.1f $distance] um from [$net getName] fed through $count repeaters"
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
    if {$driver eq "NULL" || [string match clkbal* [[$driver getInst] getName]]} continue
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
  global cts_wire_weight cts_move_distance cts_leaf_limit cts_leaf_span cts_leaf_size balance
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

      # a move keeps the leaf within the span that the split gave it
      set places [concat [list [list $x $y] [[[$net getFirstOutput] getInst] getLocation]] \
        [lmap load [$net getITerms] {expr {[[$load getMTerm] getIoType] eq "INPUT" ? [pin_place $load] : [continue]}}]]
      if {[span_of $places] > $cts_leaf_span || [llength $places] - 1 > $cts_leaf_size} continue
      set cost [expr {abs($net_time - $target) + $cts_wire_weight * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $net_time
      }
    }
    if {$best eq "" || abs($best_time - $target) >= abs($time - $target)} continue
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
