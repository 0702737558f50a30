# the partitions' trunk: a head buffer on the die's vertical axis below the clock pin, a buffered
# run along the north band and down each channel, mirrored about that axis, and a tap in each
# channel at the partitions' pins, so that the mirrored lanes see equal wires by construction; the
# top's own registers hang on the same taps, through the side roots that cts_before.tcl placed there
set die [$block getDieArea]
set axis [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_master [$db findMaster $cts_root_buffer]
set run_master [$db findMaster [lindex $cts_buffers 0]]
set trunk_report [open $report_dir/cts_trunk.txt w]

proc new_buffer {master x y input prefix} {
  global block
  set inst [odb::dbInst_create $block $master [$block makeNewInstName NULL $prefix]]
  set net [odb::dbNet_create $block [$block makeNewNetName NULL $prefix]]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# a chain of buffers at one place between a net and its loads
proc delay_chain {net loads count x y} {
  global run_master
  for {set step 0} {$step < $count} {incr step} {
    set net [new_buffer $run_master $x $y $net clkdelay]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc pin_latency {partition pin} {
  global corners
  set file [open build/$partition/views/${partition}_[lindex $corners 0]_latency.txt]
  set latency ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq $pin} {
      set latency [lindex $line 1]
    }
  }
  close $file
  if {$latency eq ""} {
    error "the view of $partition gives no latency behind $pin"
  }
  return $latency
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# a leaf buffer that stands far from its registers moves part way to their centre (cts_twin_pull),
# since the split keeps the leaf's buffer in place with the half it keeps: after several splits
# clkbuf_leaf_14_clk_ring stood 80 um east of its last three registers, whose clock pins read 65.2 ps
# of slew at the typical corner (run 64)
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set sink [$iterm getInst]
    if {[is_clock_buffer $sink] || [[$sink getMaster] isBlock]} {
      set leaf 0
      break
    }
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns [expr {int(abs($cx - $x) + abs($cy - $y))}]] <= $cts_leaf_span / 2.0} continue
  $inst setLocation [expr {int($x + $cts_twin_pull * ($cx - $x))}] [expr {int($y + $cts_twin_pull * ($cy - $y))}]
  incr leaf_moves
}
puts $trunk_report "leaf buffers moved toward their registers: $leaf_moves"

foreach port $clock_ports {
  set pins {}
  foreach entry $partition_clock_pins {
    lassign $entry iterm name
    if {$name eq $port} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue

  # the port buffer's net feeds the top's side roots and the trunk's head
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] head_x head_y

  # taps at the places that cts_before.tcl gave the top's side roots
  set west {}
  set east {}
  foreach iterm $pins {
    lassign [location $iterm] x y
    if {$x < $axis} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  lassign [dict get $tap_places $port west] west_x tap_y
  set head_net [new_buffer $tap_master $axis $head_y $root_net clktrunk]
  set head [[$head_net getFirstOutput] getInst]
  set length [expr {int(abs($axis - $west_x) + abs($head_y - $tap_y))}]
  set count [expr {max(1, int(ceil([ord::dbu_to_microns $length] / $cts_partition_trunk_length)))}]
  set taps {}
  foreach side {west east} sign {-1 1} {
    set net $head_net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / double($count)}]
      set across [expr {abs($axis - $west_x)}]
      if {$along <= $across} {
        set x [expr {$axis + $sign * $along}]
        set y $head_y
      } else {
        set x [expr {$axis + $sign * $across}]
        set y [expr {$head_y - ($along - $across)}]
      }
      set master [expr {$step == $count ? $tap_master : $run_master}]
      set net [new_buffer $master $x $y $net clktrunk]
    }
    dict set taps $side [list $net $x $y]
    foreach iterm [set $side] {
      $iterm connect $net
    }
  }

  # the top's side roots move to their taps, and the buffers that the wire repair put between the
  # port buffer and them go with the wire
  set side_roots [dict create west {} east {}]
  foreach inst [$block getInsts] {
    if {![string match clkside* [$inst getName]]} continue
    set iterm [$inst findITerm A]
    lassign [$inst getLocation] x y
    set side [expr {$x < $axis ? "west" : "east"}]
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $side] 0]
    dict lappend side_roots $side $iterm
  }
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
  puts $trunk_report "$port head at [format %.1f [ord::dbu_to_microns $axis]] [format %.1f [ord::dbu_to_microns $head_y]], [expr {2 * $count}] buffers over 2 x [format %.1f [ord::dbu_to_microns $length]] um"

  # a clock gate's balancing buffer takes a net of the gate's own side, since the balancing priced a
  # net across the gather by its straight distance: the east lanes' response stations hung on the
  # west side's tree, and on global-route wires they were clocked 50 to 57 ps after the west ones
  # at both corners, where hold repair put about 1,000 cells on their data (run 51's tree)
  estimate_parasitics -placement
  set split [[$gather getBBox] xMax]
  set side_tree_nets [dict create west {} east {}]
  dict for {side iterms} $side_roots {
    foreach iterm $iterms {
      lassign [buffered_tree [[[$iterm getInst] findITerm Y] getNet]] nets sinks
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clkbal* [[$driver getInst] getName]]} continue
        set loads [lmap load [$net getITerms] {expr {[[$load getMTerm] getIoType] eq "INPUT" ? [arrival $load] : [continue]}}]
        if {![llength $loads]} continue
        lassign [[$driver getInst] getLocation] x y
        dict lappend side_tree_nets $side [list $net [tcl::mathfunc::min {*}$loads] $x $y]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbal* [$inst getName]]} continue
    set gated 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} continue
    lassign [$inst getLocation] x y
    set side [expr {$x < $split ? "west" : "east"}]
    set other [expr {$side eq "west" ? "east" : "west"}]
    set source [[$inst findITerm A] getNet]
    if {[lsearch -exact [lmap candidate [dict get $side_tree_nets $other] {[lindex $candidate 0] getName}] [$source getName]] < 0} continue
    set goal [arrival [$inst findITerm A]]
    set best ""
    foreach candidate [dict get $side_tree_nets $side] {
      lassign $candidate net time cx cy
      set cost [expr {abs($time - $goal) + $cts_wire_weight * [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $time
      }
    }
    if {$best eq ""} {
      error "no tree net of the $side side for [$inst getName]"
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $best
    puts $trunk_report "$port [$inst getName] at [format %.1f $goal] from [$source getName] to the $side side's [$best getName] at [format %.1f $best_time]"
  }

  # the earlier side's tree waits for the later one, since the two sides hold different registers
  estimate_parasitics -placement
  set side_means [dict create]
  foreach side {west east} {
    set times {}
    foreach iterm [dict get $side_roots $side] {
      lassign [buffered_tree [[[$iterm getInst] findITerm Y] getNet]] side_nets side_sinks
      lappend times {*}[lmap sink [tree_registers $side_sinks] {arrival $sink}]
      foreach sink $side_sinks {
        set inst [$sink getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lassign [buffered_tree [[$inst findITerm GCLK] getNet]] gated_nets gated_sinks
          lappend times {*}[lmap gated [tree_registers $gated_sinks] {arrival $gated}]
        }
      }
    }
    # registers that the clock does not reach yet carry no finite arrival
    set times [lmap time $times {expr {abs($time) < 1e6 ? $time : [continue]}}]
    if {![llength $times]} {
      error "no register of the $side side has an arrival behind its tap"
    }
    dict set side_means $side [mean $times]
    puts $trunk_report "$port $side side: registers [llength $times] mean [format %.1f [mean $times]]"
  }
  set side_gap [expr {[dict get $side_means west] - [dict get $side_means east]}]
  set side_steps [expr {int(round(abs($side_gap) / $cts_buffer_delay))}]
  if {$side_steps > 0} {
    set early_side [expr {$side_gap > 0 ? "east" : "west"}]
    lassign [dict get $taps $early_side] tap_net x y
    delay_chain $tap_net [dict get $side_roots $early_side] $side_steps $x $y
    puts $trunk_report "$port $early_side side waits $side_steps buffers"
  }

  # each partition's pin aims at the top's register mean less the partition's own latency
  proc trunk_errors {port pins} {
    set target [mean [register_arrivals $port]]
    set errors {}
    foreach iterm $pins {
      set partition [[[$iterm getInst] getMaster] getName]
      set wanted [expr {$target - [pin_latency $partition [[$iterm getMTerm] getName]]}]
      dict lappend errors $partition [expr {$wanted - [arrival $iterm]}]
    }
    return [list $target $errors]
  }

  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [trunk_errors $port $pins] target errors
    set lane_error [mean [dict get $errors pyr_lane]]
    set gather_error [expr {[dict exists $errors pyr_gather] ? [mean [dict get $errors pyr_gather]] : $lane_error}]
    puts $trunk_report "round $round: registers' mean [format %.1f $target], lanes late by [format %.1f [expr {-$lane_error}]], gather late by [format %.1f [expr {-$gather_error}]]"
    set common [expr {min($lane_error, $gather_error)}]
    set steps [expr {int(round(abs($common) / $cts_buffer_delay))}]
    set gather_steps [expr {int(round(($gather_error - $lane_error) / $cts_buffer_delay))}]
    if {$steps == 0 && $gather_steps == 0} break

    # the earlier side waits at each tap: the partitions' pins when they arrive early, else the top's tree
    if {$steps > 0} {
      foreach side {west east} {
        lassign [dict get $taps $side] tap_net x y
        set loads [expr {$common > 0 ? [set $side] : [dict get $side_roots $side]}]
        if {[llength $loads]} {
          delay_chain $tap_net $loads $steps $x $y
        }
      }
    }

    # the gather's difference from the lanes on a branch of its own at each tap
    if {$gather_steps != 0} {
      set chained [expr {$gather_steps > 0 ? "pyr_gather" : "pyr_lane"}]
      foreach side {west east} {
        lassign [dict get $taps $side] tap_net x y
        set loads {}
        foreach iterm [set $side] {
          if {[[[$iterm getInst] getMaster] getName] eq $chained} {
            lappend loads $iterm
          }
        }
        if {[llength $loads]} {
          delay_chain [[lindex $loads 0] getNet] $loads [expr {abs($gather_steps)}] $x $y
        }
      }
    }
  }
  estimate_parasitics -placement
  foreach iterm $pins {
    puts $trunk_report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f [arrival $iterm]]"
  }
}
close $trunk_report

# long signal wires get their buffers here, on the placement's straight wires, since at global
# route the repair follows the router's path: scan_in[21] took five buffers on a 380 um loop round
# the gather for a 107 um run down the west channel (run 64); the later stages legalize them
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
