source flow/scripts/setup.tcl
load_design $out_dir/1_synth.v

# ports spread evenly over a stretch of one edge, on every second track or wider
proc ports_along_edge {names edge layer low high} {
  global block die_width die_height
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {east west}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    set position [ord::dbu_to_microns $track]
    if {$position >= $low + 0.2 && $position <= $high - 0.2} {
      lappend usable $position
    }
  }
  set step [expr {[llength $usable] / max(1, [llength $names])}]
  if {$step < 2} {
    error "[llength $names] ports need [expr {2 * [llength $names]}] $layer tracks on the $edge edge, [llength $usable] are free"
  }
  set first [expr {([llength $usable] - $step * ([llength $names] - 1)) / 2}]
  set places {}
  set index $first
  foreach name $names {
    set position [lindex $usable $index]
    switch $edge {
      east {lappend places [list $name $layer $die_width $position]}
      west {lappend places [list $name $layer 0.0 $position]}
      north {lappend places [list $name $layer $position $die_height]}
      south {lappend places [list $name $layer $position 0.0]}
    }
    incr index $step
  }
  return $places
}

# areas, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[string match DFFHQNx* $name]} {
    set master [$db findMaster [string map {DFFHQNx SDFHx} $name]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

source flow/$level/floorplan.tcl

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros and partitions
foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# ports, placed by the plan or spread along an edge
foreach group $port_groups {
  lassign $group edge layer low high names
  lappend port_places {*}[ports_along_edge $names $edge $layer $low $high]
}
set placed {}
foreach place $port_places {
  lassign $place name layer x y
  if {[dict exists $placed $name]} {
    error "port $name is placed twice"
  }
  dict set placed $name 1
  if {[[[$db getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set size {0.2 0.024}
  } else {
    set size {0.024 0.2}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in the plan"
  }
}

# outline and port places for the levels that face this one
set plan [open $out_dir/2_floorplan_ports.tcl w]
puts $plan [list set block_outline($top_module) [list $die_width $die_height]]
puts $plan [list set block_ports($top_module) $port_places]
close $plan

set report [open $report_dir/floorplan.txt w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts $report "core_um [format %.3f [expr {$die_width - 2 * $core_margin}]] [format %.3f [expr {$die_height - 2 * $core_margin}]]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "cell_utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
puts $report "ports [llength $port_places]"
close $report

write_db $out_dir/2_floorplan.odb
