source [file join [file dirname [info script]] common.tcl]

set levels {pyr_lane pyr_gather pyr_top}
if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
}
set corners {slow fast typical}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set modes {func shift bist}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}

# each corner and mode gets a session of its own, since the SDC is read once per session
if {[llength $levels] != 1 || [llength $corners] != 1 || [llength $modes] != 1} {
  set threads 2
  if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
  }
  foreach level $levels {
    foreach corner $corners {
      foreach mode $modes {
        set command [list env LEVELS=$level CORNERS=$corner MODES=$mode \
          openroad -no_init -no_splash -threads $threads -exit [info script]]
        set session [open "|$command 2>@1"]
        set pass 0
        while {[gets $session line] >= 0} {
          puts $line
          if {[string match "PASS $level clock_slew*" $line]} {
            set pass 1
          }
        }
        if {[catch {close $session}] || !$pass} {
          incr failed
        } else {
          incr passed
        }
      }
    }
  }
  puts "clock slew: $passed sessions passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# the platform's own loops leave their variables behind, so it comes first
source flow/scripts/platform.tcl
set level [lindex $levels 0]
set corner [lindex $corners 0]
set mode [lindex $modes 0]
set target clock_slew/$corner/$mode

# an SDC without a clock-path slew limit passes with a note, and fails only under STRICT=1
set strict [expr {[info exists ::env(STRICT)] && $::env(STRICT)}]

# PARASITICS=estimate replaces the extracted SPEF by placement estimates, and PARASITICS=global_route
# by the wires of a global route made here, for databases that are not routed
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"}]
set routed_estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"}]

# the kit's fast and slow views differ in a few arcs, and one macro view serves every corner
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

proc fail {figure} {
  global target
  report $target 0 $figure
  exit 1
}

if {![info exists cell_libs($corner)]} {
  fail "the platform has no corner $corner"
}
if {[catch {read_values flow/$level/settings.tcl} settings]} {
  fail "flow/$level/settings.tcl can't be read, $settings"
}
set path [level_path $level DATABASE 8_final.odb]
if {![file exists $path]} {
  fail "$path is missing"
}
read_db $path

set libraries [concat $cell_libs($corner) $macro_libs]
foreach partition [setting partition_modules] {
  lappend libraries build/$partition/views/${partition}_$corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [level_path $level SDC constraints/{level}.sdc]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc can't be read in $mode, $message"
}

# the limits as the timer holds them, read back from its own SDC
set written [file tempfile written_path .sdc]
close $written
write_sdc $written_path
set reader [interp create -safe]
$reader eval {
  set limits {}
  proc get_clocks {args} {
    return [lindex $args end]
  }
  proc set_max_transition {args} {
    global limits
    if {"-clock_path" ni $args} return
    set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] end]
    foreach clock [lindex $args end] {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
set file [open $written_path]
foreach line [split [read $file] \n] {
  if {[string match "set_max_transition *-clock_path*" $line]} {
    $reader eval $line
  }
}
close $file
file delete $written_path
set limits [$reader eval {set limits}]
if {![dict size $limits]} {
  report $target [expr {!$strict}] "$sdc sets no clock-path slew limit in $mode[expr {$strict ? ", which STRICT=1 requires" : ""}]"
  exit [expr {$strict ? 1 : 0}]
}

# extracted parasitics, or placement estimates when asked for
if {$estimate} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement (PARASITICS=estimate), not extracted"
} elseif {$routed_estimate} {

  # the flow's own layers and adjustment, so that the wires are those of its global route stage
  set max_routing_layer [setting max_routing_layer]
  set dont_use_cells {}
  source flow/scripts/backend.tcl
  source flow/$level/backend.tcl
  if {![info exists clock_bottom_layer]} {
    set clock_bottom_layer M4
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer $grt_adjustment
  set_thread_count 4
  if {[catch {global_route -congestion_iterations 30} message]} {
    fail "global route failed, $message"
  }
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from a global route (PARASITICS=global_route), not extracted"
} else {
  set spef [level_path $level SPEF 8_final.spef]
  if {![file exists $spef]} {
    fail "$spef is missing"
  }

  # the reader's warnings are counted rather than echoed, since a name clash can raise thousands
  utl::redirectStringBegin
  set unread [catch {read_spef $spef} message]
  set log [utl::redirectStringEnd]
  if {$unread} {
    fail "$spef can't be read, $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING.*$} $log]
  if {[llength $warnings]} {
    puts "note: read_spef printed [llength $warnings] warnings, the first [lindex $warnings 0]"
  }
  set parasitics "parasitics from $spef"
}

# every pin of each clock's tree, through buffers, inverters and the clock input of a clock gate
set pass_cells {BUF* INV* CKINV* HB*}
proc tree_pins {source} {
  global pass_cells
  set found {}
  set drivers [list $source]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      dict set found $name $pin
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      if {[matches_any $cell $pass_cells] || ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")} {
        set outputs [$instance pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[get_property $output direction] eq "output"} {
            lappend drivers $output
          }
        }
        $outputs finish
      }
    }
    $connected finish
  }
  return $found
}

set pins {}
dict for {clock limit} $limits {
  foreach source [get_property [get_clocks $clock] sources] {
    dict for {name pin} [tree_pins $source] {
      if {![dict exists $pins $name] || $limit < [lindex [dict get $pins $name] 1]} {
        dict set pins $name [list $clock $limit $pin]
      }
    }
  }
}

# a register clocked through a cell that the trace does not pass would escape the check
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $pins [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  fail "[llength $missed] register clock pins lie outside the traced trees, such as [lrange $missed 0 2]"
}

# slew at each pin, the worse of rise and fall at the late corner
set measured {}
set over {}
dict for {name entry} $pins {
  lassign $entry clock limit pin
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  set cell [expr {[get_property $pin is_port] ? "port" : [get_property [$pin instance] ref_name]}]
  set row [list $slew $limit $clock $name $cell]
  lappend measured $row
  if {$slew > $limit} {
    lappend over $row
  }
}
set measured [lsort -real -decreasing -index 0 $measured]
set over [lsort -real -decreasing -index 0 $over]

set counts {}
foreach row $measured {
  dict incr counts [lindex $row 2]
}
set trees [join [lmap {clock count} $counts {format "%d pins of %s (limit %.1f ps)" $count $clock [dict get $limits $clock]}] {, }]
if {![llength $measured]} {
  fail "no clock tree pin found, $parasitics"
}
lassign [lindex $measured 0] slew limit clock name cell
report $target [expr {![llength $over]}] \
  [format "worst %.1f ps at %s (%s), %d pins over the limit, %s, %s" $slew $name $cell [llength $over] $trees $parasitics]
set shown [expr {[llength $over] ? [lrange $over 0 9] : [lrange $measured 0 4]}]
foreach row $shown {
  lassign $row slew limit clock name cell
  puts [format "  %7.1f ps  %-8s %s (%s)" $slew $clock $name $cell]
}
exit [expr {[llength $over] ? 1 : 0}]
