set passed 0
set failed 0

proc report {target pass figure} {
  global level passed failed
  if {$pass} {
    incr passed
    puts "PASS $level $target: [string trim $figure]"
  } else {
    incr failed
    puts "FAIL $level $target: [string trim $figure]"
  }
}

# a target whose body can't run is a failure
proc check {target body} {
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "cannot be evaluated, [lindex [split $outcome \n] 0]"]
  }
  report $target {*}$outcome
}

# settings and targets, each read into an interpreter of its own
proc read_values {path} {
  set reader [interp create -safe]
  set file [open $path]
  set text [read $file]
  close $file
  $reader eval $text
  return $reader
}
proc setting {name} {
  global settings
  return [$settings eval [list set $name]]
}
proc target {name} {
  global targets
  return [$targets eval [list set $name]]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc load_block {path} {
  global dbu
  if {![file exists $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  return [list $db $block]
}

# taps, fill and decoupling cells, which the outline was sized without
set physical_cells {TAPCELL* FILLER* DECAP*}

# the die edge a port sits on, and its place along that edge
proc pin_place {bterm} {
  global die
  set sides {}
  set along {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax]} {
        lappend sides east
        lappend along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
        lappend along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
        lappend along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
        lappend along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend sides inside
        lappend along 0.0
      }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    return [list [expr {[llength $sides] ? "several" : "unplaced"}] 0.0]
  }
  return [list $sides [lindex $along 0]]
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# groups of ports along each edge, every group wholly past the one ahead of it
proc pin_order_result {ports order} {
  set faults {}
  set spans {}
  foreach {edge groups} $order {
    set previous ""
    foreach group $groups {
      set places {}
      foreach bterm $ports {
        if {[string match $group [$bterm getName]]} {
          lappend places [lindex [pin_place $bterm] 1]
        }
      }
      if {![llength $places]} {
        lappend faults "$group matches no pin"
        continue
      }
      set places [lsort -real $places]
      lappend spans [format "%s %.1f to %.1f" $group [lindex $places 0] [lindex $places end]]
      if {$previous ne "" && [lindex $places 0] <= $previous} {
        lappend faults "$group starts before the group ahead of it ends"
      }
      set previous [lindex $places end]
    }
  }
  return [list [expr {![llength $faults]}] "[join $spans {, }] [join $faults {, }]"]
}

# a file named by an environment variable, where a bare name is a file in build/LEVEL and {level} in a path stands for the level
proc level_path {level variable default} {
  set path $default
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {[file tail $path] eq $path} {
    return build/$level/$path
  }
  return [string map [list "{level}" $level] $path]
}
