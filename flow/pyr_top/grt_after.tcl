# nets whose first global route leaves the box of their pins by more than 20 um, as a record:
# the repair below buffers a long net along its route, so a detour there stays in the layout
proc route_boxes {guide_file} {
  set boxes [dict create]
  set file [open $guide_file]
  set net ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ")"} continue
    set fields [split $line]
    if {[llength $fields] == 1} {
      set net $line
      continue
    }
    lassign $fields x0 y0 x1 y1
    if {[dict exists $boxes $net]} {
      lassign [dict get $boxes $net] a b c d
      dict set boxes $net [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    } else {
      dict set boxes $net [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xCenter]
      lappend ys [[$bpin getBBox] yCenter]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

write_guides $report_dir/grt_first.guide
set detours {}
dict for {name box} [route_boxes $report_dir/grt_first.guide] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lassign $box a b c d
  lassign [pin_box $net] p q r s
  set excess [ord::dbu_to_microns [expr {int(max($p - $a, $q - $b, $c - $r, $d - $s))}]]
  if {$excess > 20.0} {
    lappend detours [list $name $excess]
  }
}
file delete $report_dir/grt_first.guide
set detour_report [open $report_dir/grt_detours.txt w]
puts $detour_report "nets routed more than 20 um outside their pins' box: [llength $detours]"
foreach entry [lsort -real -decreasing -index 1 $detours] {
  puts $detour_report "[lindex $entry 0] [format %.1f [lindex $entry 1]] um"
}
close $detour_report

source flow/scripts/grt_balance.tcl

# the partitions' clock pins against the top's register mean on global-route wires, which
# differed from the tree stage's placement estimate by 40 to 45 ps on the east lanes
proc partition_latency {partition port} {
  global corners
  set file [open build/$partition/views/${partition}_[lindex $corners 0]_latency.txt]
  set latency ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq $port} {
      set latency [lindex $line 1]
    }
  }
  close $file
  if {$latency eq ""} {
    error "the view of $partition gives no latency behind $port"
  }
  return $latency
}

# the number of registers behind a partition's clock pin, from its view's latency file
proc partition_registers {partition port} {
  global corners
  set file [open build/$partition/views/${partition}_[lindex $corners 0]_latency.txt]
  set count ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq $port} {
      set count [lindex $line 2]
    }
  }
  close $file
  if {![string is integer -strict $count] || $count <= 0} {
    error "the view of $partition gives no register count behind $port"
  }
  return $count
}

# per partition master, the mean of (pin arrival plus the partition's latency) less the top's mean
proc clock_errors {port clock_report} {
  global block partition_modules
  set arrivals {}
  foreach pin [all_registers -clock $port -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    return {}
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $clock_report "$port registers [llength $arrivals] mean [format %.1f $target]"
  set errors {}
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {[lsearch -exact $partition_modules $partition] < 0} continue
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set latency [partition_latency $partition $port]
    set pin_arrival [get_property [get_pins "[$inst getName]/$port"] arrival_max_rise]
    set error [expr {$pin_arrival + $latency - $target}]
    dict lappend errors $partition $error
    puts $clock_report "[$inst getName]/$port at [format %.1f $pin_arrival], registers at [format %.1f [expr {$pin_arrival + $latency}]], [format %+.1f $error] from the top's mean"
  }
  return $errors
}

proc chain_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insert_delay {iterm count} {
  global block db cts_buffers
  set master [$db findMaster [lindex $cts_buffers 0]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set inst [odb::dbInst_create $block $master [$block makeNewInstName NULL clkdelay]]
    set next [odb::dbNet_create $block [$block makeNewNetName NULL clkdelay]]
    $next setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set net $next
  }
  $iterm connect $net
}

set clock_report [open $report_dir/grt_clock_pins.txt w]
puts $clock_report "before the trunk's correction"
set corrected 0
foreach port $clock_ports {
  set errors [clock_errors $port $clock_report]
  if {![dict exists $errors pyr_lane]} continue
  set lane_error [chain_mean [dict get $errors pyr_lane]]
  set gather_error [expr {[dict exists $errors pyr_gather] ? [chain_mean [dict get $errors pyr_gather]] : $lane_error}]

  # partitions that arrive early wait at their pins; when they arrive late the top's tree waits
  # instead, ahead of its side roots at the taps, which the trunk's head shares with the partitions
  set lane_pins {}
  set gather_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "pyr_lane"} {
      lappend lane_pins [$inst findITerm $port]
    } elseif {$master eq "pyr_gather"} {
      lappend gather_pins [$inst findITerm $port]
    }
  }
  # the nearest number of steps to the partitions' register-weighted mean, since flat timing counts
  # every port budget from the mean of all registers, which the partitions' hold: a top whose
  # registers are clocked ahead of them loses that difference on each input path in flat timing
  set weighted 0.0
  set weights 0
  foreach partition [dict keys $errors] {
    set count [partition_registers $partition $port]
    foreach error [dict get $errors $partition] {
      set weighted [expr {$weighted + $count * $error}]
      incr weights $count
    }
  }
  set common [expr {-$weighted / $weights}]
  set steps [expr {int(round(abs($common) / $cts_buffer_delay))}]
  puts $clock_report "$port partitions' weighted error [format %+.1f [expr {-$common}]] ps, [expr {$common > 0 ? "partitions wait" : "the top's tree waits"}] $steps steps"
  if {$steps > 0 && $common > 0} {
    foreach iterm [concat $lane_pins $gather_pins] {
      insert_delay $iterm $steps
      incr corrected $steps
    }
  } elseif {$steps > 0 && $common < 0} {
    foreach inst [$block getInsts] {
      if {![string match clkside* [$inst getName]]} continue
      insert_delay [$inst findITerm A] $steps
      incr corrected $steps
    }
  }
  set gather_steps [expr {int(round(($lane_error - $gather_error) / $cts_buffer_delay))}]
  if {$gather_steps > 0} {
    foreach iterm $gather_pins {
      insert_delay $iterm $gather_steps
      incr corrected $gather_steps
    }
  } elseif {$gather_steps < 0} {
    foreach iterm $lane_pins {
      insert_delay $iterm [expr {-$gather_steps}]
      incr corrected [expr {-$gather_steps}]
    }
  }
}
puts $clock_report "delay buffers added $corrected"

if {$corrected} {
  detailed_placement
  estimate_parasitics -placement
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/grt_congestion.rpt
  estimate_parasitics -global_routing
}

puts $clock_report "after the trunk's correction"
foreach port $clock_ports {
  clock_errors $port $clock_report
}
close $clock_report

# each partition output's clock-to-output arc, for the early paths at the slow corner, at the floor
# that the partition's early output budget allows (flow/scripts/budget_view.py), so that the hold
# repair of this stage builds on the top's side the delay that the budget leaves to the top: the
# views' own arcs are longer than the budget, and with the top's registers clocked with the
# partitions' (above) the gather's lane_req_* would otherwise stay under their early budget
if {"slow" in $corners} {
  set floored 0
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {[lsearch -exact $partition_modules $partition] < 0} continue
    set file [open build/pyr_top/views/${partition}_slow_floors.txt]
    set lines [split [read $file] \n]
    close $file
    set clock_pin [get_pins "[$inst getName]/clk_core"]
    foreach line $lines {
      if {$line eq "" || [string match "#*" $line]} continue
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "unparsed floor line of $partition: $line"
      }
      lassign $line name floor
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        error "$partition has no output $name that its floors name"
      }
      set_assigned_delay -cell -min -rise -fall -corner slow -from $clock_pin -to $pin $floor
      incr floored
    }
  }
  puts "partition outputs held to their early budgets at the slow corner: $floored"
  set floored_pins {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_modules [[$inst getMaster] getName]] < 0} continue
    lappend floored_pins {*}[get_pins -quiet "[$inst getName]/lane_req_*"]
  }
  report_checks -through $floored_pins -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
    > $report_dir/grt_floors.txt
  if {!$floored} {
    error "no partition output was held to its early budget"
  }
}
