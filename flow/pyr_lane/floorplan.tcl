# outline at the planned utilization and shape
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {sqrt($core_area * $aspect_ratio) + 2 * $core_margin}]

# an odd number of half-micron-row pairs keeps the M4 ports on track in the mirrored copies
set die_height [expr {round(($die_height - 0.54) / 1.08) * 1.08 + 0.54}]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [expr {ceil($core_area / $core_height / 0.054) * 0.054 + 2 * $core_margin}]

# macro row
set columns {}
set row_width 0.0
foreach column $macro_columns {
  set stack {}
  set width 0.0
  foreach {master index} $column {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $macro_index_pattern $name -> number] && $number == $index} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $master $index matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    lappend stack $inst
    set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
  }
  lappend columns [list $width $stack]
  set row_width [expr {$row_width + $width}]
}
set placed_count 0
foreach column $columns {
  incr placed_count [llength [lindex $column 1]]
}
if {$placed_count != [llength $macros]} {
  error "the macro row holds $placed_count of [llength $macros] macros"
}

# every macro faces its own gap on the west, and the gaps shrink before the shape changes
set gap [expr {min($macro_gap, ($die_width - 2 * $core_margin - $row_width) / [llength $columns])}]
set gap [expr {floor($gap / 0.054) * 0.054}]
if {$gap < 5.0} {
  error "the macro row needs [format %.1f [expr {$row_width + 5.0 * [llength $columns]}]] um, the lane is [format %.1f $die_width] um wide"
}

# the macro pins are 24 nm squares on M4, so a macro sits on the first row whose
# pins fall on M4 tracks; off track, the router found no path to some of them
proc on_track_row {inst y} {
  global macro_pin_track
  lassign $macro_pin_track pitch offset
  set pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set center [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  for {set row 0} {$row < 16} {incr row} {
    set candidate [expr {$y + 0.27 * $row}]
    set phase [expr {fmod($candidate + $center - $offset + 1000 * $pitch, $pitch)}]
    if {$phase < 0.001 || $pitch - $phase < 0.001} {
      return [expr {round($candidate / 0.27) * 0.27}]
    }
  }
  error "no row within 16 puts the pins of [[$inst getMaster] getName] on track"
}

# no rows in the gaps, which carry the macro pins' wiring
set row_halo [list $gap $macro_row_clearance]
set macro_places {}
set x $core_margin
foreach column $columns {
  lassign $column width stack
  set x [expr {$x + $gap}]
  set y $core_margin
  foreach inst $stack {
    set y [on_track_row $inst $y]
    lappend macro_places [list [$inst getName] $x $y R0]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {ceil(($y + $height + $macro_stack_gap) / 0.27) * 0.27}]
  }
  set x [expr {$x + ceil($width / 0.054) * 0.054}]
}
set row_east $x
set row_east_top $y

# ports on the east edge, clear of a macro whose strip to the edge is too narrow for rows,
# since the port registers beside it were legalized 30 um away from their pins
set edge_low 0.0
if {$row_east + $gap > $die_width - $core_margin} {
  set edge_low [expr {$row_east_top + $macro_halo}]
}
set names {}
foreach pattern $port_order {
  lappend names {*}[ports_matching $pattern]
}
set port_places {}
set port_groups [list [list east $port_layer $edge_low $die_height $names]]
