source checks/flat_timing.tcl

# times in ps at a leaf pin, on the paths that clk_core launches on its rising edge at the die's pin;
# kind is arrival or required of the data, or clock for the arrival of the clock itself
# the crossing bounds start at clk_core, so every tag carries them and none is left out for it
proc pin_times {pin side kind} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach edge [expr {$kind eq "clock" ? "rise" : "rise fall"}] {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) \^} $tag -> clock] || $clock ne "clk_core"} continue
        set is_clock [regexp {\(clock (?:prop|ideal)\)} $tag]
        if {$is_clock != ($kind eq "clock")} continue
        set time [expr {$kind eq "required" ? [$path required] : [$path arrival]}]
        if {abs($time) > 1e-6} continue
        lappend times [sta::time_sta_ui $time]
      }
      $paths finish
    }
  }
  return $times
}

proc extreme {function values} {
  if {![llength $values]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::$function {*}$values]]
}

sta::find_requireds
set budgets [open $out_dir/budgets.txt w]
puts $budgets "mode $mode"
puts $budgets "corner $corner"
puts $budgets "period_ps [format %.1f [get_property [get_clocks clk_core] period]]"

foreach inst $partition_insts {
  set name [get_full_name $inst]
  set module [get_property $inst ref_name]

  # clock at the partition's pin, read at the leaf pins that the pin drives inside
  set early {}
  set late {}
  foreach load [get_pins -of_objects [get_nets $name/clk_core]] {
    if {[get_property $load direction] ne "input"} continue
    lappend early {*}[pin_times $load min clock]
    lappend late {*}[pin_times $load max clock]
  }
  if {![llength $early] || ![llength $late]} {
    error "no clock arrival at the clock pin of $name"
  }
  set registers [dict get $latencies $name]
  puts $budgets [format "clock %s %s %s %s %.1f" $name $module [extreme min $early] [extreme max $late] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]

  # each port group, from the leaf pins next to the boundary: the loads of an input, the driver of an output
  array unset direction_of
  array unset bits
  array unset late_times
  array unset early_times
  foreach pin [get_pins -of_objects $inst] {
    set port [regsub {^.*/} [get_full_name $pin] {}]
    if {$port eq "clk_core"} continue
    set direction [get_property $pin direction]
    set group [regsub {\[[0-9]+\]$} $port {}]
    set direction_of($group) $direction
    incr bits($group)
    lappend late_times($group)
    lappend early_times($group)
    set kind [expr {$direction eq "input" ? "arrival" : "required"}]
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name/$port]] {
      if {[get_property $leaf direction] ne $direction} continue
      lappend late_times($group) {*}[pin_times $leaf max $kind]
      lappend early_times($group) {*}[pin_times $leaf min $kind]
    }
  }

  # inputs: latest and earliest arrival; outputs: earliest setup and latest hold requirement
  foreach group [lsort [array names direction_of]] {
    if {$direction_of($group) eq "input"} {
      set figures [list [extreme max $late_times($group)] [extreme min $early_times($group)]]
    } else {
      set figures [list [extreme min $late_times($group)] [extreme max $early_times($group)]]
    }
    puts $budgets [concat port $name $module $group $direction_of($group) $bits($group) $figures]
  }
}
puts $budgets "complete 1"
close $budgets
