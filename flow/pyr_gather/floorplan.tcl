# as tall as the two lanes beside it, as wide as the planned utilization needs
source build/pyr_lane/2_floorplan_ports.tcl
lassign $block_outline(pyr_lane) lane_width lane_height
set die_height [expr {2 * $lane_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [expr {ceil($cell_area / $utilization / $core_height / 0.054) * 0.054 + 2 * $core_margin}]
set macro_places {}
set row_halo [list $macro_halo $macro_halo]

# bits of each lane port
set lane_widths {}
foreach place $block_ports(pyr_lane) {
  set base [regsub {\[[0-9]+\]$} [lindex $place 0] {}]
  dict incr lane_widths $base
}

# lane ports straight across the channel from the lane's own
set port_places {}
foreach {lane edge mirrored} $lane_sides {
  foreach place $block_ports(pyr_lane) {
    lassign $place name layer x y
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $lane_fields $name]} continue
    set index [expr {$lane * [dict get $lane_widths $name] + $bit}]
    if {$mirrored} {
      set y [expr {$die_height - $y}]
    }
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    lappend port_places [list "[dict get $lane_fields $name]\[$index\]" $layer $x $y]
  }
}

# warp ports on the south edge in the warp engine's order, test and clock pins on the north
set order [open flow/pyr_top/pin_order.txt]
set warp_names {}
foreach name [split [read $order] \n] {
  if {[string match warp* $name]} {
    lappend warp_names $name
  }
}
close $order
set north_names {}
foreach pattern $north_ports {
  lappend north_names {*}[ports_matching $pattern]
}
set port_groups [list \
  [list south $warp_layer 0.0 $die_width $warp_names] \
  [list north $north_layer 0.0 $die_width $north_names]]

# the clock pin faces the top's trunk in the west channel at the die's middle, near the
# registers' centroid, since from the north corner its wire ran 120 um to the tree's root
lassign $clock_pin_track pitch offset
set middle [expr {$offset + round(($die_height / 2 - $offset) / $pitch) * $pitch}]
lappend port_places [list clk_core $clock_pin_layer 0.0 $middle]
