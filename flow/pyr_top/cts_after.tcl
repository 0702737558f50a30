# the partitions' trunk: a head buffer on the die's vertical axis below the clock pin, a buffered
# run along the north band and down each channel, mirrored about that axis, and a tap in each
# channel at the partitions' pins, so that the mirrored lanes see equal wires by construction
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

foreach port $clock_ports {
  set pins {}
  foreach entry $partition_clock_pins {
    lassign $entry iterm name
    if {$name eq $port} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue

  # the port buffer's net feeds the top's tree and the trunk's head
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]
  set tree_loads [lmap iterm [$root_net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
  lassign [$port_buffer getLocation] head_x head_y

  # taps at the mean of the western pins and its mirror
  set west {}
  set east {}
  set tap_y 0
  set west_x 0
  foreach iterm $pins {
    lassign [location $iterm] x y
    set tap_y [expr {$tap_y + $y / double([llength $pins])}]
    if {$x < $axis} {
      lappend west $iterm
      set west_x [expr {$west_x + $x}]
    } else {
      lappend east $iterm
    }
  }
  set west_x [expr {$west_x / double([llength $west])}]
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
  puts $trunk_report "$port head at [format %.1f [ord::dbu_to_microns $axis]] [format %.1f [ord::dbu_to_microns $head_y]], [expr {2 * $count}] buffers over 2 x [format %.1f [ord::dbu_to_microns $length]] um"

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

    # the earlier side waits: the trunk's head when the partitions arrive early, else the top's tree
    if {$steps > 0 && $common > 0} {
      set head_input [$head findITerm A]
      set upstream [$head_input getNet]
      $head_input disconnect
      $head_input connect [delay_chain $upstream {} $steps $axis $head_y]
    } elseif {$steps > 0} {
      delay_chain [[lindex $tree_loads 0] getNet] $tree_loads $steps $head_x $head_y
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
