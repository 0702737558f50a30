if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
} else {
  set levels {}
  foreach level {pyr_lane pyr_gather pyr_top} {
    if {[file exists build/$level/5_place.odb]} {
      lappend levels $level
    }
  }
}

source [file join [file dirname [info script]] common.tcl]

# cells and macros over the core outside the partitions
# taps and fill are left out because the outline was sized without them
proc utilization {block} {
  global physical_cells
  set partitions [setting partition_modules]
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $partitions} {
      set free [expr {$free - $area}]
    } elseif {![matches_any [$master getName] $physical_cells]} {
      set used [expr {$used + $area}]
    }
  }
  return [expr {100.0 * $used / $free}]
}

# scan stops behind a net, through buffers and inverters
set pass_cells {BUF* INV* HB* CKINV*}
proc scan_stops {start} {
  global pass_cells
  set stops {}
  set nets [list $start]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list partition $iterm]
      } elseif {[matches_any [[$inst getMaster] getName] $pass_cells]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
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

  set placed_path build/$level/5_place.odb
  if {[info exists ::env(PLACED_DB)]} {
    set placed_path $::env(PLACED_DB)
  }
  if {[catch {load_block $placed_path} loaded]} {
    report database 0 $loaded
    continue
  }
  lassign $loaded db block
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # utilization at the floorplan, on the scan database whose flops have their final size
  set floorplan_path build/$level/3_scan.odb
  if {[info exists ::env(FLOORPLAN_DB)]} {
    set floorplan_path $::env(FLOORPLAN_DB)
  }
  check utilization_setting {
    set value [setting utilization]
    list [expr {abs($value - [target utilization]) < 1e-6}] "settings give $value, target [target utilization]"
  }
  check utilization_floorplan {
    lassign [load_block $floorplan_path] floorplan_db floorplan_block
    set percent [utilization $floorplan_block]
    odb::dbDatabase_destroy $floorplan_db
    set goal [expr {100.0 * [setting utilization]}]
    list [expr {abs($percent - $goal) <= [target floorplan_tolerance]}] \
      [format "%.1f%% in [file tail $floorplan_path], target %.1f%% +/- %.1f" $percent $goal [target floorplan_tolerance]]
  }
  check utilization_placed {
    set percent [utilization $block]
    lassign [target placed_band] low high
    list [expr {$percent >= $low && $percent <= $high}] [format "%.1f%%, band %.0f%% to %.0f%%" $percent $low $high]
  }
  check outline_shape {
    set goal [target aspect_ratio]
    if {$goal eq "settings"} {
      set goal [setting aspect_ratio]
    }
    set ratio [expr {double([$die dy]) / [$die dx]}]
    list [expr {abs($ratio / $goal - 1.0) <= [target aspect_tolerance]}] \
      [format "die %.2f x %.2f um, height over width %.3f, target %.3f" [um [$die dx]] [um [$die dy]] $ratio $goal]
  }

  # macros, partitions aside
  set partitions {}
  catch {set partitions [setting partition_modules]}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $partitions} {
      set box [$inst getBBox]
      lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macros [lsort -integer -index 1 $macros]
  check macro_count {
    list [expr {[llength $macros] == [target macro_count]}] "[llength $macros] macros, target [target macro_count]"
  }

  if {[llength $macros] && [target macro_count]} {
    set row_top [$core yMin]
    foreach macro $macros {
      set row_top [expr {max($row_top, [lindex $macro 4])}]
    }

    # columns of stacked macros, west to east
    set columns {}
    set column_of {}
    foreach macro $macros {
      lassign $macro inst x0 y0 x1 y1
      if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
      } else {
        lappend columns [list $x0 $x1]
      }
      dict set column_of [$inst getName] [expr {[llength $columns] - 1}]
    }

    check macro_row {
      set tolerance [expr {round([target stack_tolerance] * $dbu)}]
      set stray {}
      foreach macro $macros {
        lassign $macro inst x0 y0 x1 y1
        set outside [expr {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]}]
        set standing [expr {$y0 - [$core yMin] <= $tolerance}]
        foreach other $macros {
          lassign $other other_inst ox0 oy0 ox1 oy1
          if {$x0 < $ox1 && $ox0 < $x1 && $y0 >= $oy1 && $y0 - $oy1 <= $tolerance} {
            set standing 1
          }
        }
        if {$outside || !$standing} {
          lappend stray [$inst getName]
        }
      }
      set depth [um [expr {$row_top - [$core yMin]}]]
      list [expr {![llength $stray] && $depth <= [target row_depth] + [target stack_tolerance]}] \
        [format "%d columns on the south edge, %.1f um deep (at most %.1f), %d macros off the row or the core %s" \
          [llength $columns] $depth [target row_depth] [llength $stray] [lrange $stray 0 2]]
    }

    check macro_halo {
      set halo [expr {round([setting macro_halo] * $dbu)}]
      set intruders 0
      set first ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $row_top + $halo} continue
        foreach macro $macros {
          lassign $macro macro_inst x0 y0 x1 y1
          if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            incr intruders
            if {$first eq ""} {
              set first "[$inst getName] at [um [$box xMin]] [um [$box yMin]] by [$macro_inst getName]"
            }
            break
          }
        }
      }
      list [expr {$intruders == 0}] "$intruders cells within [setting macro_halo] um of a macro $first"
    }

    check macro_gaps {
      set narrowest ""
      for {set index 1} {$index < [llength $columns]} {incr index} {
        set gap [um [expr {[lindex $columns $index 0] - [lindex $columns $index-1 1]}]]
        if {$narrowest eq "" || $gap < $narrowest} {
          set narrowest $gap
        }
      }
      set least [expr {[setting macro_gap] - [target gap_tolerance]}]
      list [expr {$narrowest ne "" && $narrowest >= $least}] \
        [format "narrowest gap between %d columns %.3f um, at least %.3f" [llength $columns] $narrowest $least]
    }

    check macro_pairs {
      set pattern [setting macro_index_pattern]
      set paired 0
      set level0_count 0
      set unpaired {}
      foreach macro $macros {
        set inst [lindex $macro 0]
        if {[[$inst getMaster] getName] ne [target level0_master]} continue
        incr level0_count
        regexp $pattern [string map {\\ {}} [$inst getName]] -> number
        set beside 0
        foreach other $macros {
          set other_inst [lindex $other 0]
          if {[[$other_inst getMaster] getName] ne [target upper_master]} continue
          if {![regexp $pattern [string map {\\ {}} [$other_inst getName]] -> other_number] || $other_number != $number} continue
          if {abs([dict get $column_of [$inst getName]] - [dict get $column_of [$other_inst getName]]) == 1} {
            set beside 1
          }
        }
        if {$beside} {
          incr paired
        } else {
          lappend unpaired [$inst getName]
        }
      }
      list [expr {$level0_count > 0 && $paired == $level0_count}] \
        "$paired of $level0_count level-0 banks beside the upper bank of the same index $unpaired"
    }

    # the pin edge of every macro faces a gap that is clear of macros up to the logic
    check macro_orientation {
      set orientations {}
      set faults {}
      set strip_width [expr {round(([setting macro_gap] - [target gap_tolerance]) * $dbu)}]
      foreach macro $macros {
        lassign $macro inst x0 y0 x1 y1
        dict set orientations [$inst getOrient] 1
        set sides {}
        set layers {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
          set box [$iterm getBBox]
          if {[$box xMin] <= $x0} {
            dict set sides west 1
          } elseif {[$box xMax] >= $x1} {
            dict set sides east 1
          } else {
            dict set sides other 1
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
              dict set layers [[$shape getTechLayer] getName] 1
            }
          }
        }
        set sides [dict keys $sides]
        if {$sides ni {west east} || [dict keys $layers] ne [target macro_pin_layer]} {
          lappend faults "[$inst getName] has pins on $sides [dict keys $layers]"
          continue
        }
        if {$sides eq "west"} {
          set strip [list [expr {$x0 - $strip_width}] [$core yMin] $x0 $row_top]
        } else {
          set strip [list $x1 [$core yMin] [expr {$x1 + $strip_width}] $row_top]
        }
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx0 < [$core xMin] || $sx1 > [$core xMax]} {
          lappend faults "[$inst getName] faces the die edge"
        }
        foreach other $macros {
          lassign $other other_inst ox0 oy0 ox1 oy1
          if {$ox0 < $sx1 && $sx0 < $ox1 && $oy0 < $sy1 && $sy0 < $oy1} {
            lappend faults "[$inst getName] faces [$other_inst getName]"
          }
        }
      }
      list [expr {[dict size $orientations] == 1 && ![llength $faults]}] \
        "orientations [dict keys $orientations], [expr {[llength $macros] - [llength $faults]}] of [llength $macros] macros with their [target macro_pin_layer] pins facing an open gap [join [lrange $faults 0 2] {, }]"
    }
  }

  # ports
  set signal_ports {}
  set supply_ports {}
  set bus_width {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_ports $bterm
    } else {
      lappend signal_ports $bterm
      dict incr bus_width [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    }
  }

  check pin_sides {
    set wrong 0
    set examples {}
    foreach bterm $signal_ports {
      set name [$bterm getName]
      set want ""
      foreach {pattern sides} [target pin_sides] {
        if {[string match $pattern $name]} {
          set want $sides
          break
        }
      }
      if {[llength $want] > 1} {
        set fields [expr {[dict get $bus_width [regsub {\[[0-9]+\]$} $name {}]] / [llength $want]}]
        set want [lindex $want [expr {[bus_index $name] / $fields}]]
      }
      set side [lindex [pin_place $bterm] 0]
      if {$side ne $want} {
        incr wrong
        if {[llength $examples] < 3} {
          lappend examples "$name on $side, not [expr {$want eq {} ? {stated} : $want}]"
        }
      }
    }
    list [expr {$wrong == 0 && [llength $signal_ports]}] "[expr {[llength $signal_ports] - $wrong}] of [llength $signal_ports] signal pins on their edge $examples"
  }

  if {[llength [target pin_order]]} {
    check pin_order {
      pin_order_result $signal_ports [target pin_order]
    }
  }

  # chains from every scan_in to its scan_out
  set flop_cells {DFF* SDF* ASYNC_DFF*}
  set scan_inputs {}
  set scan_outputs {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    if {[string match scan_in* $name]} {
      lappend scan_inputs [list [bus_index $name] $name]
    } elseif {[string match scan_out* $name]} {
      lappend scan_outputs $name
    }
  }
  set scan_inputs [lmap entry [lsort -integer -index 0 $scan_inputs] {lindex $entry 1}]

  check chain_trace {
    set on_chain {}
    set chains {}
    foreach scan_input $scan_inputs {
      set net [[$block findBTerm $scan_input] getNet]
      set length 0
      set last ""
      set end ""
      set fault ""
      while {$end eq ""} {
        if {$net eq "NULL"} {
          set fault "$scan_input stops at an open net after $length flops"
          break
        }
        set stops [scan_stops $net]
        if {![llength $stops]} {
          set fault "$scan_input is open after $length flops"
          break
        }
        if {[llength $stops] > 1} {
          set fault "$scan_input forks to [llength $stops] scan inputs after $length flops"
          break
        }
        lassign [lindex $stops 0] kind object
        switch $kind {
          port {
            set end $object
          }
          partition {
            set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
            set net [[[$object getInst] findITerm $pin] getNet]
          }
          flop {
            if {[dict exists $on_chain [$object getName]]} {
              set fault "$scan_input meets [$object getName] a second time"
              break
            }
            dict set on_chain [$object getName] $scan_input
            incr length
            set last $object
            set net NULL
            foreach iterm [$object getITerms] {
              if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
              }
            }
          }
        }
      }
      lappend chains [list $scan_input $end $length $last $fault]
    }

    set faults {}
    foreach chain $chains {
      lassign $chain scan_input end length last fault
      if {$fault ne ""} {
        lappend faults $fault
      } elseif {$end ne [string map {scan_in scan_out} $scan_input]} {
        lappend faults "$scan_input ends on $end"
      }
    }
    list [expr {![llength $faults]}] "[expr {[llength $chains] - [llength $faults]}] of [llength $chains] chains reach their own scan_out [join [lrange $faults 0 2] {, }]"
  }
  check chain_count {
    set count 0
    foreach chain $chains {
      if {[lindex $chain 1] ne ""} {
        incr count
      }
    }
    list [expr {[llength $scan_inputs] && $count == [llength $scan_inputs] && $count == [llength $scan_outputs]}] \
      "$count complete chains, [llength $scan_inputs] scan_in and [llength $scan_outputs] scan_out pins"
  }
  check chain_coverage {
    set flops 0
    set missing {}
    foreach inst [$block getInsts] {
      if {![matches_any [[$inst getMaster] getName] $flop_cells]} continue
      incr flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
      }
    }
    list [expr {$flops && ![llength $missing]}] "[expr {$flops - [llength $missing]}] of $flops flops on a chain [lrange $missing 0 2]"
  }
  check chain_length {
    set longest 0
    foreach chain $chains {
      set longest [expr {max($longest, [lindex $chain 2])}]
    }
    list [expr {$longest <= [target chain_limit]}] "longest chain $longest flops, at most [target chain_limit]"
  }
  check chain_ends {
    set patterns [concat [setting scan_keep_off_chain_end] [target sync_first_stage]]
    set wrong {}
    foreach chain $chains {
      set last [lindex $chain 3]
      if {$last ne "" && [matches_any [$last getName] $patterns]} {
        lappend wrong "[lindex $chain 0] ends on [$last getName]"
      }
    }
    list [expr {![llength $wrong]}] "[llength $wrong] chains end on a synchronizer first stage ($patterns) [join $wrong {, }]"
  }

  # routing layers
  set tech [$db getTech]
  check routing_layer_setting {
    list [expr {[setting max_routing_layer] eq [target max_routing_layer]}] \
      "settings give [setting max_routing_layer], target [target max_routing_layer]"
  }
  check pin_layers {
    set top_level [[$tech findLayer [target max_routing_layer]] getRoutingLevel]
    set above {}
    foreach bterm $signal_ports {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend above [$bterm getName]
          }
        }
      }
    }
    list [expr {![llength $above]}] "[llength $above] signal pins above [target max_routing_layer] [lrange $above 0 2]"
  }
  if {![catch {target supply_pin_layer}]} {
    check supply_pin_setting {
      list [expr {[setting supply_pin_layer] eq [target supply_pin_layer]}] \
        "settings give [setting supply_pin_layer], target [target supply_pin_layer]"
    }
    check supply_pins {
      set layers {}
      foreach bterm $supply_ports {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
          }
        }
      }
      list [expr {[dict size $layers] == 1 && [dict exists $layers [target supply_pin_layer]]}] \
        "[llength $supply_ports] supply ports, pin shapes by layer: $layers"
    }
  }

  odb::dbDatabase_destroy $db
}

if {![llength $levels]} {
  set level all
  report database 0 "no level has a placed database"
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
