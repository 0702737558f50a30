source flow/scripts/platform.tcl
suppress_msg 1111 1212 1140

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
file mkdir $out_dir
set results [open $out_dir/results.txt w]
fconfigure $results -buffering line
set started [clock seconds]
puts $results "mode $mode"
puts $results "corner $corner"

# kit views of the corner, macros by their single view
# sta drops the default arc of an ICG whose ENA or SE is held at 1, because its falling arc has a when condition,
# and shift would then leave every gated register untimed, so the session reads copies of the SEQ files without it
foreach lib [concat $cell_libs($corner) $macro_libs] {
  if {![file exists $lib]} {
    error "liberty $lib is missing"
  }
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
      error "$lib has no clock gate arc to mend"
    }
    set lib $out_dir/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# the three levels, linked flat
foreach level {pyr_lane pyr_gather pyr_top} {
  set netlist [dict get $netlists $level]
  if {![file exists $netlist]} {
    error "$level netlist $netlist is missing"
  }
  puts "netlist $level $netlist"
  read_verilog $netlist
}
link_design pyr_top

# a black box without pins is a tap cell, which the flow's netlist keeps; any other is unlinked
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} {
    incr physical
    continue
  }
  lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
}
puts $results "physical_cells $physical"
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}

# partition instances, found by their module
set partitions {}
foreach inst [get_cells *] {
  set module [get_property $inst ref_name]
  if {$module in {pyr_lane pyr_gather}} {
    dict lappend partitions $module $inst
  }
}
foreach {module expected} {pyr_lane 4 pyr_gather 1} {
  set found [expr {[dict exists $partitions $module] ? [llength [dict get $partitions $module]] : 0}]
  if {$found != $expected} {
    error "the top holds $found instances of $module, not $expected"
  }
}
set partition_insts [concat [dict get $partitions pyr_lane] [dict get $partitions pyr_gather]]
set partition_names [lmap inst $partition_insts {get_full_name $inst}]
puts "partitions $partition_names"

# report text of a command, its errors passed on
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# extracted parasitics, the top's own and one copy of a block's for each instance
# the divider comes from the file, because sign-off writes '|' where names hold a slash
# a name that the netlist lacks only warns, so any warning fails
proc read_parasitics {file args} {
  if {![file exists $file]} {
    error "SPEF $file is missing"
  }
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  set log [capture {read_spef {*}$args $file}]
  sta::set_path_divider /
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} {
    puts [join [lrange [split $log \n] 0 9] \n]
    # the reader looks a node's net name up as an instance first, so a net named like an instance loses its nodes
    set shadowed [regexp -all -inline -line {^Warning.* pin (\S+):\d+ not found\.?$} $log]
    if {[llength $shadowed] == 2 * $warnings} {
      set shadowed [lsort -unique [lmap {match name} $shadowed {set name}]]
      error "$file does not fit the netlist ($warnings warnings): [llength $shadowed] nets share their name with an instance, such as [lrange $shadowed 0 2]"
    }
    error "$file does not fit the netlist ($warnings warnings)"
  }
}

if {[dict size $parasitics]} {
  read_parasitics [dict get $parasitics pyr_top]
  foreach inst $partition_insts {
    read_parasitics [dict get $parasitics [get_property $inst ref_name]] -path [get_full_name $inst]
  }
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  set listing [open $out_dir/annotation.txt w]
  puts $listing $annotation
  close $listing

  # a driver without loads, such as an unused input port, has nothing to annotate, and one that can't be found counts as unannotated
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    set loads 1
    if {$pin ne "NULL"} {
      set loads 0
      set edges [[lindex [$pin vertices] end] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  regexp {Found (\d+) partially unannotated} $annotation -> partial
  puts $results "unannotated_drivers $unannotated"
  puts $results "partially_annotated_drivers $partial"
  puts $results "unloaded_drivers $unloaded"
  if {$unannotated || $partial} {
    error "$unannotated loaded drivers have no parasitics and $partial only some (list in $out_dir/annotation.txt)"
  }
} else {
  puts "WARNING: no parasitics read; every net is timed by its pin loads alone"
  puts $results "unannotated_drivers skipped"
}

# constraints of the mode, on the built tree
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
set sdc_log [capture {read_sdc constraints/pyr_top.sdc}]
puts -nonewline $sdc_log
if {[regexp {Warning[^\n]*} $sdc_log warning]} {
  error "constraints/pyr_top.sdc raised: $warning"
}
set_propagated_clock [all_clocks]

# slack of the whole design
foreach {side name} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  if {abs($wns) > 1e20} {
    error "no $name check was timed"
  }
  puts $results "${name}_wns_ps [format %.1f $wns]"
  puts $results "${name}_tns_ps [format %.1f [sta::total_negative_slack -$side]]"
  puts $results "${name}_violations [sta::endpoint_violation_count $side]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout hier} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout hier} -digits 1 > $out_dir/hold_paths.txt

# paths across each partition's boundary, in the format of the last report
set boundary [open $out_dir/boundary_paths.txt w]
foreach inst $partition_insts {
  set name [get_full_name $inst]
  set pins [get_pins -of_objects $inst]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $results "boundary_${check}_ps $name $slack"
    puts $boundary "$check across $name, worst $slack ps\n"
    puts $boundary [capture {sta::report_path_ends $ends}]
  }
  puts "boundary $name at [expr {[clock seconds] - $started}] s"
}
close $boundary

# core clock latency at the top's registers and at each partition's, early and late averaged
set latencies {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match fake* [get_property $inst ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set owner pyr_top
  set path [get_full_name $inst]
  foreach name $partition_names {
    if {[string first $name/ $path] == 0} {
      set owner $name
      break
    }
  }
  dict lappend latencies $owner [expr {($early + $late) / 2.0}]
}
foreach owner [concat pyr_top $partition_names] {
  if {![dict exists $latencies $owner]} {
    error "no register of $owner has a core clock arrival"
  }
  set values [dict get $latencies $owner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $results [format "latency_ps %s %.1f %.1f %.1f %d" $owner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

puts $results "seconds [expr {[clock seconds] - $started}]"
puts $results "complete 1"
close $results
