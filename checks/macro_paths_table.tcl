set level [lindex $argv 0]
set slack [dict create]
set detail [dict create]
set cells [dict create]
set rows {}
set select ""
foreach file [lrange $argv 1 end] {
  set mode [lindex [file split $file] end-2]
  set corner [lindex [file split $file] end-1]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set field [split $line \t]
    switch [lindex $field 0] {
      select {
        set select [lindex $field 1]
      }
      held {
        dict set held $mode [lindex $field 1]
      }
      path - change {
        lassign $field kind macro cell group side value start end gate
        set column [expr {$kind eq "change" ? "change" : $mode}]
        dict set cells $macro $cell
        if {[list $macro $group] ni $rows} {
          lappend rows [list $macro $group]
        }
        dict set slack $macro $group $column $side $corner $value
        dict set detail $macro $group $column $side $corner [list $start $gate]
      }
    }
  }
  close $channel
}

set columns {}
foreach mode {func bist} {
  foreach side {max min} {
    foreach corner {slow fast} {
      lappend columns [list $mode $side $corner]
    }
  }
}
set missing 0
set negative 0
proc figure {macro group mode side corner} {
  global slack
  if {![dict exists $slack $macro $group $mode $side $corner]} {
    return none
  }
  return [dict get $slack $macro $group $mode $side $corner]
}

# every figure of the slack tables counts once
proc tally {values} {
  global missing negative
  foreach value $values {
    if {$value eq "none"} {
      incr missing
    } elseif {$value < 0} {
      incr negative
    }
  }
  return $values
}

set macros [lsort [dict keys $cells]]
puts "Slack in ps of the worst path into each pin group of the [llength $macros] macros of $level, and of the worst path out of its read data."
puts "The four lanes are placed copies of this one routed partition, so each row stands for the same macro in lanes 0 to 3."
puts "Mode func holds the collar select $select at [dict get $held func] (functional leg), mode bist at [dict get $held bist] (BIST leg)."
puts "Macro arcs come from the typical-only Liberty with the 10% derate of the constraints, so every figure here is an estimate."
puts ""

# slack by macro and group
set format "%-20s %-18s %-14s %8s %8s %8s %8s %8s %8s %8s %8s"
puts [format "%-20s %-18s %-14s %17s %17s %17s %17s" macro cell group "func setup" "func hold" "bist setup" "bist hold"]
puts [format $format "" "" "" slow fast slow fast slow fast slow fast]
foreach row $rows {
  lassign $row macro group
  if {$group eq "select"} continue
  set values [tally [lmap column $columns {figure $macro $group {*}$column}]]
  puts [format $format $macro [dict get $cells $macro] $group {*}$values]
}
puts ""

# worst of each group over the macros that have it
puts "Worst over all macros, ps"
set groups {}
foreach row $rows {
  if {[lindex $row 1] ni [concat $groups select]} {
    lappend groups [lindex $row 1]
  }
}
set format "%-14s %8s %8s %8s %8s %8s %8s %8s %8s  %s"
puts [format "%-14s %17s %17s %17s %17s" group "func setup" "func hold" "bist setup" "bist hold"]
puts [format $format "" slow fast slow fast slow fast slow fast verdict]
foreach group $groups {
  set values {}
  set verdict met
  foreach column $columns {
    set worst ""
    foreach macro $macros {
      if {[list $macro $group] ni $rows} continue
      set value [figure $macro $group {*}$column]
      if {$value eq "none"} {
        set verdict "not timed"
      } elseif {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    if {$worst ne "" && $worst < 0 && $verdict eq "met"} {
      set verdict missed
    }
    lappend values [expr {$worst eq "" ? "none" : $worst}]
  }
  puts [format $format $group {*}$values $verdict]
}
puts ""

# where the worst setup paths start and where they meet the collar
puts "Worst setup path at the slow corner: start point, and the gate whose other input the held select fixes"
set format "%-20s %-14s %-5s %-44s %s"
puts [format $format macro group mode "start point" multiplexer]
foreach row $rows {
  lassign $row macro group
  if {$group eq "select"} continue
  foreach mode {func bist} {
    set start -
    set gate -
    if {[dict exists $detail $macro $group $mode max slow]} {
      lassign [dict get $detail $macro $group $mode max slow] start gate
    }
    puts [format $format $macro $group $mode $start $gate]
  }
}
puts ""

# mode change, with the select free
puts "Mode change: from the collar select $select into every input of the macro, select free, ps"
set format "%-20s %-18s %8s %8s %8s %8s"
puts [format "%-20s %-18s %17s %17s" macro cell setup hold]
puts [format $format "" "" slow fast slow fast]
foreach macro $macros {
  set values {}
  foreach side {max min} {
    foreach corner {slow fast} {
      lappend values [figure $macro select change $side $corner]
    }
  }
  puts [format $format $macro [dict get $cells $macro] {*}[tally $values]]
}

if {$missing} {
  puts stderr "FAIL $missing figures missing"
  exit 2
}
if {$negative} {
  puts stderr "FAIL $negative figures negative"
  exit 3
}
