source [file join [file dirname [info script]] common.tcl]

set levels {pyr_lane pyr_gather pyr_top}
if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
}

# area of a union of rectangles, by strips between their x edges
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges $index-1]
    set right [lindex $edges $index]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq "" || $y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# cells and macros over the core, less the partitions and their halos
proc final_utilization {block} {
  global physical_cells
  set partitions [setting partition_modules]
  set halo [setting macro_halo]
  set core [$block getCoreArea]
  set footprints {}
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set box [$inst getBBox]
      set sides [list $halo $halo $halo $halo]
      set own [$inst getHalo]
      if {$own ne "NULL"} {
        set sides [lmap side $sides value [list [um [$own xMin]] [um [$own yMin]] [um [$own xMax]] [um [$own yMax]]] {
          expr {max($side, $value)}
        }]
      }
      lassign $sides west south east north
      lappend footprints [list \
        [expr {max([um [$box xMin]] - $west, [um [$core xMin]])}] \
        [expr {max([um [$box yMin]] - $south, [um [$core yMin]])}] \
        [expr {min([um [$box xMax]] + $east, [um [$core xMax]])}] \
        [expr {min([um [$box yMax]] + $north, [um [$core yMax]])}]]
    } elseif {![matches_any [$master getName] $physical_cells]} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - [union_area $footprints]}]
  return [list $used $free]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# gaps between facing partitions with nothing between them, and between a partition and the core edge where logic sits
proc channels {block} {
  global physical_cells
  set partitions [setting partition_modules]
  set core [$block getCoreArea]
  set edge [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set blocks {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$master getName] in $partitions} {
      lappend blocks [list [string map {\\ {}} [$inst getName]] $corners]
    } elseif {![$master isBlock] && ![matches_any [$master getName] $physical_cells]} {
      lappend logic $corners
    }
  }

  set found {}
  set faults {}
  foreach first $blocks {
    lassign $first first_name a
    lassign $a ax0 ay0 ax1 ay1
    foreach second $blocks {
      lassign $second second_name b
      if {[string compare $first_name $second_name] >= 0} continue
      lassign $b bx0 by0 bx1 by1
      set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$x_overlap > 0 && $y_overlap > 0} {
        lappend faults "$first_name overlaps $second_name"
        continue
      } elseif {$y_overlap > 0} {
        set width [expr {-$x_overlap}]
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$x_overlap > 0} {
        set width [expr {-$y_overlap}]
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } else {
        continue
      }
      if {$width <= 0} continue
      set between 0
      foreach third $blocks {
        if {[lindex $third 0] ni [list $first_name $second_name] && [overlaps [lindex $third 1] $gap]} {
          set between 1
        }
      }
      if {!$between} {
        lappend found [list partitions $width "$first_name and $second_name"]
      }
    }

    # strips to the four core edges
    lassign $edge ex0 ey0 ex1 ey1
    foreach {side strip} [list \
        west [list $ex0 $ay0 $ax0 $ay1] east [list $ax1 $ay0 $ex1 $ay1] \
        south [list $ax0 $ey0 $ax1 $ay0] north [list $ax0 $ay1 $ax1 $ey1]] {
      lassign $strip sx0 sy0 sx1 sy1
      set width [expr {$side in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]
      if {$width <= 0} continue
      set blocked 0
      foreach other $blocks {
        if {[lindex $other 0] ne $first_name && [overlaps [lindex $other 1] $strip]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      foreach cell $logic {
        if {[overlaps $cell $strip]} {
          lappend found [list edge $width "$first_name $side"]
          break
        }
      }
    }
  }
  return [list $found $faults]
}

# the pin-order file against the placed pins, west to east along the edge
proc pin_file_result {block path edge groups} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file

  set faults {}
  set listed {}
  set group_index 0
  set previous ""
  set previous_name ""
  foreach name $names {
    if {[dict exists $listed $name]} {
      lappend faults "$name listed twice"
      continue
    }
    dict set listed $name 1

    # the file itself must run through the groups in their order
    set index [lsearch -exact [lmap group $groups {string match $group $name}] 1]
    if {$index < 0} {
      lappend faults "$name is in no group of the $edge edge"
    } elseif {$index < $group_index} {
      lappend faults "$name is listed after the group [lindex $groups $group_index]"
    } else {
      set group_index $index
    }

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend faults "$name is no pin of the die"
      continue
    }
    lassign [pin_place $bterm] side place
    if {$side ne $edge} {
      lappend faults "$name is on the $side edge"
      continue
    }
    if {$previous ne "" && $place <= $previous} {
      lappend faults [format "%s at %.3f um is not east of %s at %.3f um" $name $place $previous_name $previous]
    }
    set previous $place
    set previous_name $name
  }

  # every pin on the edge is in the file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lindex [pin_place $bterm] 0] eq $edge && ![dict exists $listed [$bterm getName]]} {
      lappend faults "[$bterm getName] is on the $edge edge but not in the file"
    }
  }

  set shown [lrange $faults 0 2]
  if {[llength $faults] > 3} {
    lappend shown "[expr {[llength $faults] - 3}] more"
  }
  if {![llength $faults]} {
    return [list [expr {[llength $names] > 0}] "[llength $names] pins of $path placed west to east in its order on the $edge edge"]
  }
  list 0 "[llength $names] pins of $path, [llength $faults] out of order or place: [join $shown {, }]"
}

foreach level $levels {
  puts $level
  if {[catch {read_values checks/targets/$level.tcl} targets]} {
    report targets 0 "checks/targets/$level.tcl can't be read, $targets"
    continue
  }
  if {[catch {read_values flow/$level/settings.tcl} settings]} {
    report settings 0 "flow/$level/settings.tcl can't be read, $settings"
    set settings [interp create -safe]
  }

  set path [level_path $level DATABASE 8_final.odb]
  if {[catch {load_block $path} loaded]} {
    report database 0 $loaded
    continue
  }
  lassign $loaded db block
  puts "reading $path"
  set die [$block getDieArea]

  check slvt_share {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [matches_any [$master getName] $physical_cells]} continue
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    list [expr {$cells && $percent <= [target slvt_limit]}] \
      [format "%d of %d standard cells SLVT, %.1f%%, at most %.1f%%" $slvt $cells $percent [target slvt_limit]]
  }

  # the outline came from the planned utilization, so the final figure is held to the placement band around it
  check utilization_final {
    lassign [final_utilization $block] used free
    set percent [expr {100.0 * $used / $free}]
    lassign [target placed_band] low high
    list [expr {$percent >= $low && $percent <= $high}] \
      [format "%.1f%%, %.0f um2 of cells and macros over %.0f um2, planned %.0f%%, placed_band %.0f%% to %.0f%%" \
        $percent $used $free [expr {100.0 * [target utilization]}] $low $high]
  }

  if {![catch {target channel_limit}]} {
    check channel_width {
      lassign [channels $block] found faults
      set widest 0.0
      set where ""
      set counts {partitions 0 edge 0}
      foreach channel $found {
        lassign $channel kind width name
        dict incr counts $kind
        if {$width > $widest} {
          set widest $width
          set where $name
        }
      }
      list [expr {[llength $found] && ![llength $faults] && $widest <= [target channel_limit]}] \
        [format "widest %.2f um (%s), at most %.1f um, %d channels between partitions and %d at the core edge %s" \
          $widest $where [target channel_limit] [dict get $counts partitions] [dict get $counts edge] [join $faults {, }]]
    }
  }

  if {[llength [target pin_order]]} {
    check pin_order {
      set signal_ports {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          lappend signal_ports $bterm
        }
      }
      pin_order_result $signal_ports [target pin_order]
    }
  }

  if {![catch {target pin_order_file} order_file]} {
    check pin_order_file {
      set edge [target pin_order_edge]
      pin_file_result $block $order_file $edge [dict get [target pin_order] $edge]
    }
  }

  odb::dbDatabase_destroy $db
}

if {![llength $levels]} {
  set level all
  report database 0 "no level is named"
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
