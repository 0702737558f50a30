source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
load_design $out_dir/4_pdn.odb
read_constraints
set_parasitics
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# port registers stand at their pins, on free sites found nearest each pin and held there
# through global placement, so that a port's path inside the level is the register and its
# repeaters; the first micron from the edge is left to the repeaters
source flow/scripts/ports.tcl
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 1.0]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set inset [ord::microns_to_dbu 1.0]

proc site_free {x0 y0 x1 y1} {
  global keep_out core taken
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  if {[dict exists $taken $y0]} {
    foreach {tx0 tx1} [dict get $taken $y0] {
      if {$x0 < $tx1 && $tx0 < $x1} {
        return 0
      }
    }
  }
  return 1
}

# candidate offsets in rows and register widths, nearest first
set offsets {}
for {set rows -60} {$rows <= 60} {incr rows} {
  for {set step -12} {$step <= 12} {incr step} {
    lappend offsets [list [expr {abs($rows) * 0.27 + abs($step) * 1.35}] $rows $step]
  }
}
set offsets [lsort -real -index 0 $offsets]

# a register on the free site nearest a pin, held there through global placement
proc hold_at_pin {inst pin} {
  global core inset row_height site_width offsets taken held
  set master [$inst getMaster]
  set width [$master getWidth]
  set pin_x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set pin_y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset - $row_height)}]
  set row [expr {($pin_y - [$core yMin]) / $row_height}]
  set best ""
  foreach offset $offsets {
    lassign $offset cost rows step
    set y [expr {[$core yMin] + ($row + $rows) * $row_height}]
    set x [expr {[$core xMin] + ($pin_x - [$core xMin] + $step * $width) / $site_width * $site_width}]
    if {[site_free $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
      set best [list $x $y]
      break
    }
  }
  if {$best eq ""} {
    return
  }
  lassign $best x y
  dict lappend taken $y $x [expr {$x + $width}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}

set taken [dict create]
set held {}
foreach pair [port_registers] {
  lassign $pair inst bterm
  if {[info exists held_port_sides] && [$bterm getIoType] ni $held_port_sides} continue
  hold_at_pin $inst [[lindex [$bterm getBPins] 0] getBBox]
}
puts "port registers held at their pins: [llength $held]"

# a level may hold as well each register that stands alone between two partitions through
# repeaters (its scan output aside), a bus station bit, at the pin that drives it
# (hold_partition_registers): the top's station bits stood 7.9 um up or down the channel from
# their loads on average, and their wires filled the channel's vertical tracks beside lane 0's
# pins, so that the global router sent scan_out[16] and scan_in[21] of lane 2 round the gather
# (run 65's first global route)
if {[info exists hold_partition_registers] && $hold_partition_registers} {
  set port_held [llength $held]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [port_fanout [$iterm getNet]]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
      set register [[lindex $loads 0] getInst]
      if {![is_register $register] || [$register getPlacementStatus] eq "FIRM"} continue
      set output ""
      foreach pin [$register getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} continue
      set next [lmap load [port_fanout $output] {
        expr {[[$load getMTerm] getName] eq "SI" ? [continue] : $load}
      }]
      if {[llength $next] != 1 || ![[[[lindex $next 0] getInst] getMaster] isBlock]} continue
      hold_at_pin $register [$iterm getBBox]
    }
  }
  puts "partition registers held at their pins: [expr {[llength $held] - $port_held}]"
}

# the placer's own buffering is not kept, since the trees below replace it on the widest nets
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/scripts/stitch.tcl
buffer_ports -inputs -outputs

# groups of sinks by location, split at the median of the wider spread
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# a data net of very high fanout becomes a tree of buffers by location, because repair strings such a net into a chain
proc buffer_tree {net} {
  global block tree_buffer tree_leaf tree_branch
  set master [[ord::get_db] findMaster $tree_buffer]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  set size $tree_leaf
  while {[llength $items] > $tree_branch} {
    set parents {}
    foreach group [split_by_location $items $size] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL tree]]
      set branch [odb::dbNet_create $block [$block makeNewNetName NULL tree]]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      set input [$buffer findITerm A]
      $input connect $net
      lappend parents [list $input $x $y]
    }
    set items $parents
    set size $tree_branch
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < $tree_fanout} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    buffer_tree $net
  }
}

# electrical repair
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 20
}

detailed_placement
global_connect

# legal cells
check_placement -verbose

# legal macros, whole supplies, every endpoint constrained, SLVT within its share
check_macros
check_supplies
check_constrained
lassign [check_flavours] cell_count slvt_pct

write_db $out_dir/5_place.odb

# figures at the slow corner, before the clock tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_paths.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# congestion from a global route that is not kept
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 20 -verbose
set route_log [utl::teeStringEnd]
set log [open $report_dir/place_congestion.txt w]
puts $log $route_log
close $log
set overflow -1
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

set report [open $report_dir/place.txt w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "cells $cell_count"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "cell_utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
puts $report "slvt_pct [format %.1f $slvt_pct]"
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f $setup_tns]"
puts $report "overflow $overflow"
close $report

save_image -resolution [expr {max($die_width, $die_height) / 1600.0}] $report_dir/place.png
