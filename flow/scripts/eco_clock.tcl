# the clock pins of the registers at the typical corner, on the extracted wires of the routed
# database: a leaf net with a register clock pin over the target has its tree builder's dummy
# loads stepped down in size, the largest first, until every pin of the net is within it; the
# sizes go to 7_eco_clock.txt, which eco_apply.tcl applies, legalizes and routes again.
# The specification holds register clock pins to 60 ps at the typical corner, and the gather's
# regrouped leaf clksplit4814 read 64.3 ps there (two pins, run 72) where it read under 70 ps
# of its 80 ps at the slow corner: half of that leaf's load was three CKINVDCx5p33 and two
# smaller inverters that the tree builder had hung on it for balance, and at the typical corner
# the far end of its wire slews more than at the slow one.
# Run with CORNERS=typical.
source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
if {$corners ne "typical"} {
  error "eco_clock.tcl runs at the typical corner alone (CORNERS=typical), not $corners"
}
load_design $out_dir/7_route.odb
source flow/scripts/rename_nets.tcl

# the flavour swaps of eco.tcl, which keep every wire, so that its extraction serves here
set file [open $out_dir/7_eco_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
}
close $file

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/7_eco_before.spef
read_constraints
set_propagated_clock [all_clocks]

# 3 ps under the 60 ps, since sign-off read the gather's worst pin as the flow does (64.295 ps
# against 64.3, run 72)
set clock_pin_limit 60.0
set clock_pin_target 57.0

# inverters by input capacitance, for each flavour
set ladder [dict create]
foreach cell [get_lib_cells {INVx*_ASAP7_75t_* CKINVDCx*_ASAP7_75t_*}] {
  set name [get_name $cell]
  if {[string match *xp* $name]} continue
  regexp {_75t_([A-Z]+)$} $name -> flavour
  dict lappend ladder $flavour [list [get_property [get_lib_pins $name/A] capacitance] $name]
}
dict for {flavour cells} $ladder {
  dict set ladder $flavour [lmap entry [lsort -real -index 0 $cells] {lindex $entry 1}]
}
proc smaller {master} {
  global ladder
  regexp {_75t_([A-Z]+)$} $master -> flavour
  set cells [dict get $ladder $flavour]
  set index [lsearch -exact $cells $master]
  return [expr {$index > 0 ? [lindex $cells [expr {$index - 1}]] : ""}]
}

# a dummy load: an inverter whose output drives nothing
proc dummy_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1} {
      lappend found $inst
    }
  }
  return $found
}

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}
proc worst_on {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [sta_name [$net getName]]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set report [open $report_dir/eco_clock.txt w]
set nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_pin_target} {
    set net [$block findNet [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]]
    if {$net eq "NULL"} {
      error "no net found for [get_full_name $pin]"
    }
    dict set nets [$net getName] $net
  }
}
puts $report "leaf_nets_over_target [dict size $nets] target_ps $clock_pin_target"
set sizes [dict create]
set left 0
dict for {name net} $nets {
  set before [worst_on $net]
  set steps 0
  while {[worst_on $net] > $clock_pin_target} {
    # the dummy load with the largest input that can still step down
    set best ""
    set best_cap -1
    foreach inst [dummy_loads $net] {
      set master [[$inst getMaster] getName]
      if {[smaller $master] eq ""} continue
      set cap [get_property [get_lib_pins $master/A] capacitance]
      if {$cap > $best_cap} {
        set best $inst
        set best_cap $cap
      }
    }
    if {$best eq ""} break
    replace_cell [sta_name [$best getName]] [smaller [[$best getMaster] getName]]
    dict set sizes [$best getName] [[$best getMaster] getName]
    incr steps
  }
  set after [worst_on $net]
  if {$after > $clock_pin_limit} {
    incr left
  }
  puts $report "$name worst_ps [format %.1f $before] to [format %.1f $after] in $steps steps"
}
puts $report "dummy_loads_resized [dict size $sizes] nets_left_over_limit $left"
close $report

set file [open $out_dir/7_eco_clock.txt w]
dict for {name master} $sizes {
  puts $file [list $name $master]
}
close $file
