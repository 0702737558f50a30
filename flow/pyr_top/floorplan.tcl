# partitions by master, lanes by their index
set lanes {}
set gather ""
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "pyr_gather"} {
    set gather $inst
  } elseif {$master eq "pyr_lane" && [regexp $lane_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    dict set lanes $index $inst
  }
}
if {$gather eq "" || [dict size $lanes] != 4} {
  error "the top needs one gather and four lanes, it has [llength $macros] partitions"
}
set lane_master [$db findMaster pyr_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set gather_width [ord::dbu_to_microns [[$gather getMaster] getWidth]]
set gather_height [ord::dbu_to_microns [[$gather getMaster] getHeight]]

# channels sized for the top's own cells at the planned utilization after the bands, and wide enough for the bus stations
set own_area [expr {$cell_area / $utilization}]
set band_area [expr {2 * $band_height * (2 * $lane_width + $gather_width)}]
set channel [expr {max($channel_minimum, ($own_area - $band_area) / (4 * $lane_height + 4 * $band_height))}]

# the gather sits on a multiple of 0.432 um, so its M5 pins stay on track and its rows on the site grid
set gather_x [expr {ceil(($core_margin + $lane_width + $channel) / 0.432) * 0.432}]
set channel [expr {$gather_x - $core_margin - $lane_width}]
if {$channel > $channel_limit} {
  error [format "channels of %.2f um exceed %.1f um" $channel $channel_limit]
}
set east_x [expr {$gather_x + $gather_width + ceil($channel / 0.054) * 0.054}]
set die_width [expr {$east_x + $lane_width + $core_margin}]
set die_height [expr {2 * $lane_height + 2 * $band_height + 2 * $core_margin}]
set south_y [expr {$core_margin + $band_height}]
set north_y [expr {$south_y + $lane_height}]

set macro_places [list [list [$gather getName] $gather_x $south_y R0]]
dict for {index inst} $lanes {
  lassign [dict get $lane_places $index] row column orientation
  set x [expr {$column eq "west" ? $core_margin : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  lappend macro_places [list [$inst getName] $x $y $orientation]
}
set row_halo [list $macro_halo $macro_halo]

# south pins under the gather's own warp pins, the tile stream to their west at the same pitch
source build/pyr_gather/2_floorplan_ports.tcl
set gather_pins {}
foreach place $block_ports(pyr_gather) {
  dict set gather_pins [lindex $place 0] [lindex $place 2]
}
set order [open flow/pyr_top/pin_order.txt]
set south_names [lsearch -all -inline -not [split [read $order] \n] {}]
close $order
set warp_first [lsearch -glob $south_names warp*]
set pitch [expr {[dict get $gather_pins [lindex $south_names [expr {$warp_first + 1}]]] - [dict get $gather_pins [lindex $south_names $warp_first]]}]
set port_places {}
set index 0
foreach name $south_names {
  if {[dict exists $gather_pins $name]} {
    set x [expr {$gather_x + [dict get $gather_pins $name]}]
  } else {
    set x [expr {$gather_x + [dict get $gather_pins [lindex $south_names $warp_first]] - ($warp_first - $index) * $pitch}]
  }
  lappend port_places [list $name $pin_layer $x 0.0]
  incr index
}

# north pins at the channel of the partition they reach, the rest by the plan
set channel_x [dict create \
  west [expr {$core_margin + $lane_width + $channel / 2}] \
  centre [expr {$gather_x + $gather_width / 2}] \
  east [expr {$east_x - $channel / 2}]]
set north_names {west {} centre {} east {}}
set placed_names [lmap place $port_places {lindex $place 0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed_names} continue
  set sides {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gather} {
      lappend sides centre
    } elseif {[[$inst getMaster] getName] eq "pyr_lane"} {
      set lane_x [lindex [lsearch -exact -inline -index 0 $macro_places [$inst getName]] 1]
      lappend sides [expr {$lane_x < $gather_x ? "west" : "east"}]
    }
  }
  set sides [lsort -unique $sides]
  set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : ""}]
  if {$side eq ""} {
    foreach {group patterns} $north_ports {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $group
        }
      }
    }
  }
  if {$side eq ""} {
    error "port $name has no side in the plan"
  }
  dict lappend north_names $side $name
}
set port_groups {}
dict for {side names} $north_names {
  if {![llength $names]} continue
  set names [lsort -dictionary $names]
  set half [expr {[llength $names] * 0.096 / 2 + 0.3}]
  set centre [dict get $channel_x $side]
  lappend port_groups [list north $pin_layer [expr {$centre - $half}] [expr {$centre + $half}] $names]
}
