set level $::env(LEVEL)
set work $::env(IR_DIR)
source flow/$level/settings.tcl

proc open_block {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# a rectangle of a partition's own database, moved to where the top places the partition
proc placed_box {inst die x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set left [[$inst getBBox] xMin]
  set bottom [[$inst getBBox] yMin]
  set x0 [expr {$x0 - [$die xMin]}]
  set x1 [expr {$x1 - [$die xMin]}]
  set y0 [expr {$y0 - [$die yMin]}]
  set y1 [expr {$y1 - [$die yMin]}]
  switch [$inst getOrient] {
    R0 {return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]}
    MX {return [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]]}
    MY {return [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]]}
    R180 {return [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]]}
  }
  error "[$inst getName] has orientation [$inst getOrient], which this check does not place"
}

# highest layer of an instance's pin shapes on one supply net
proc pin_layer {inst net_name} {
  set best ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    foreach geometry [$iterm getGeometries] {
      set layer [lindex $geometry 0]
      if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} {
        set best $layer
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName] has no pin on $net_name"
  }
  return [$best getName]
}

set block [open_block $work/$level/4_pdn.odb]
set grid [open $work/$level/grid.txt w]
puts $grid "level $level"
puts $grid "dbu [$block getDbUnitsPerMicron]"
puts $grid "die [box_text [$block getDieArea]]"
puts $grid "core [box_text [$block getCoreArea]]"
if {[llength $partition_modules]} {
  puts $grid "feed bumps"
} else {
  puts $grid "feed pins"
}

foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $grid "metal [$layer getName] [$layer getWidth]"
  }
}

# straps, rails, vias and block pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$level has no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $grid "wire $name [[$box getTechLayer] getName] [box_text $box]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {![info exists via_text($via)]} {
        # a bar cut counts as one cut, which matches sign-off's drop at the register files
        set cuts 0
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            set cut [[$shape getTechLayer] getName]
            incr cuts
          }
        }
        set via_text($via) [list $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set via_cuts($via) $cuts
      }
      puts $grid "via $name $via_text($via) [$box getViaXY] $via_cuts($via)"
    }
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $grid "pin $name [[$box getTechLayer] getName] [box_text $box]"
    }
  }

  # pins of macros and partitions conduct like straps
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $grid "wire $name [$layer getName] [box_text $rect]"
      }
    }
  }
}

# macros of this level draw their current from their own supply pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $partition_modules} continue
  puts $grid "macro [$inst getName] [$master getName] [box_text [$inst getBBox]] [pin_layer $inst VDD] [pin_layer $inst VSS]"
}

# macros inside a partition draw theirs from the partition's supply pins
foreach inst [$block getInsts] {
  set module [[$inst getMaster] getName]
  if {$module ni $partition_modules} continue
  if {![info exists partition($module)]} {
    set partition($module) [open_block $work/$module/4_pdn.odb]
  }
  set inner $partition($module)
  set die [$inner getDieArea]
  if {[$die dx] != [[$inst getMaster] getWidth] || [$die dy] != [[$inst getMaster] getHeight]} {
    error "$module database outline differs from its abstract at the top"
  }

  # a partition database whose supply pins moved since the abstract was written can't place its macros
  set abstract {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lappend abstract "[[$iterm getMTerm] getName] [[lindex $geometry 0] getName] [box_text [lindex $geometry 1]]"
    }
  }
  set inner_pins {}
  foreach name {VDD VSS} {
    foreach bpin [[$inner findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend inner_pins "$name [[$box getTechLayer] getName] [placed_box $inst $die {*}[box_text $box]]"
      }
    }
  }
  if {[lsort $abstract] ne [lsort $inner_pins]} {
    error "supply pins of $module database differ from its abstract at [$inst getName]"
  }

  set vdd_layer [pin_layer $inst VDD]
  set vss_layer [pin_layer $inst VSS]
  puts $grid "partition [$inst getName] $module [box_text [$inst getBBox]] $vdd_layer $vss_layer"
  foreach macro [$inner getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    puts $grid "macro [$inst getName]/[$macro getName] [[$macro getMaster] getName] [placed_box $inst $die {*}[box_text [$macro getBBox]]] $vdd_layer $vss_layer"
  }
}

puts $grid "end"
close $grid
