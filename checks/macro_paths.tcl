source flow/scripts/platform.tcl
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set out_dir $::env(MACRO_OUT)
set example $::env(MACRO_EXAMPLE)
file mkdir $out_dir
set results [open $out_dir/results.tsv w]
fconfigure $results -buffering line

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

# kit views of the corner, macros by their single typical view
foreach lib [concat $cell_libs($corner) $macro_libs] {
  if {![file exists $lib]} {
    error "liberty $lib is missing"
  }
  read_liberty $lib
}
if {![file exists $::env(MACRO_DB)]} {
  error "database $::env(MACRO_DB) is missing"
}
read_db $::env(MACRO_DB)

# extracted parasitics of the corner; a name that the layout lacks only warns, so any warning fails
set spef $::env(MACRO_SPEF)
if {![file exists $spef]} {
  error "SPEF $spef is missing"
}
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
}
close $channel
sta::set_path_divider $divider
set log [capture {read_spef $spef}]
sta::set_path_divider /
if {[regexp -nocase -line {^(\[WARNING|Warning).*$} $log warning]} {
  error "$spef does not fit the database: $warning"
}

# a driver without loads, such as a tie cell or an unread port, has nothing to annotate
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "report_parasitic_annotation could not be read"
}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # an output that the layout leaves unconnected has the net NULL
  set loads [expr {$net ne "NULL"}]
  if {[llength $net] && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend unannotated $name
  }
}
puts $results "annotation\t[llength $unannotated]\t$partial"
if {[llength $unannotated] || $partial} {
  error "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 2], and $partial only some"
}

# constraints of the sign-off mode on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sdc_log [capture {read_sdc constraints/pyr_lane.sdc}]
if {[regexp -nocase {(\[WARNING|Warning)[^\n]*} $sdc_log warning]} {
  error "constraints/pyr_lane.sdc raised: $warning"
}
set_propagated_clock [all_clocks]

# macros and their pin groups
set pin_groups {
  fakeram_256x64 {address addr_in* {write data} wd_in* {write enable} we_in {chip enable} ce_in {read data} rd_out*}
  fakeram7_128x64 {address addr_in* {write data} wd_in* {write enable} we_in {chip enable} ce_in {read data} rd_out*}
  fakeregfile_32x46 {{read address} raddr_in* {write address} waddr_in* {write data} wdata_in* {write enable} wen_in
    {read enable} ren_in {read data} rdata_out*}
}
set macros {}
foreach inst [get_cells *] {
  if {[dict exists $pin_groups [get_property $inst ref_name]]} {
    lappend macros [get_full_name $inst]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 10} {
  error "the lane holds [llength $macros] macros, not 10"
}
if {$example ni $macros} {
  error "example macro $example is not in the lane"
}
set address_pins {}
foreach macro $macros {
  lappend address_pins {*}[get_pins $macro/*addr_in*]
}

# collar registers, found by name, and the select register that the collar multiplexers share
set select_registers {}
set bist_registers {}
set functional_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match *bist_own* $name]} {
    lappend select_registers $register
  } elseif {[string match *bist* $name]} {
    lappend bist_registers $register
  } else {
    lappend functional_registers $register
  }
}
if {![llength $select_registers] || ![llength $bist_registers]} {
  error "no collar select register or BIST register found"
}
set select_outputs [get_pins -of_objects $select_registers -filter "direction == output"]
puts $results "select\t[join [lmap pin $select_outputs {get_full_name $pin}] ,]"

# the first gate on a path with an input that the held select fixes, which is the collar multiplexer
proc held_gate {end} {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    if {[regexp {^(SDF|DFF|ICG|fake)} [get_property $inst ref_name]]} continue
    foreach side [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $side] in {0 1}} {
        return "[get_full_name $inst]([get_property $inst ref_name])"
      }
    }
  }
  return -
}

# worst path of each check from a set of pins, in ps, or none
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set best {}
  foreach end $ends {
    if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    return [list none - - -]
  }
  return [list [format %.1f [get_property $best slack]] [get_full_name [get_property $best startpoint]] \
    [get_full_name [get_property $best endpoint]] [held_gate $best]]
}

# mode changes: the select register against the macro pins, timed before the select is held
if {$mode eq "func"} {
  foreach macro $macros {
    set inputs [get_pins $macro/* -filter "direction == input"]
    foreach side {max min} {
      puts $results [join [concat [list change $macro [get_property [get_cells $macro] ref_name] select $side] \
        [worst $side -from $select_registers -to $inputs]] \t]
    }
  }
}

# the value of the select output that hands the macros to the functional path, tried both ways
# because the flop's inverted output and the synthesized multiplexers leave its polarity open
set legs {}
foreach value {0 1} {
  set_case_analysis $value $select_outputs
  set from_bist [expr {[llength [find_timing_paths -from $bist_registers -to $address_pins -path_delay max]] > 0}]
  set from_functional [expr {[llength [find_timing_paths -from $functional_registers -to $address_pins -path_delay max]] > 0}]
  unset_case_analysis $select_outputs
  dict set legs $value [list $from_functional $from_bist]
}
if {[dict get $legs 0] eq {1 0} && [dict get $legs 1] eq {0 1}} {
  set held [dict create func 0 bist 1]
} elseif {[dict get $legs 1] eq {1 0} && [dict get $legs 0] eq {0 1}} {
  set held [dict create func 1 bist 0]
} else {
  error "the select register does not switch the address pins between the two legs (paths functional and BIST: $legs)"
}
set_case_analysis [dict get $held $mode] $select_outputs
puts $results "held\t[dict get $held $mode]"

# worst setup and hold of each pin group, inputs as endpoints and read data through the outputs
set paths [open $out_dir/paths.txt w]
foreach macro $macros {
  set cell [get_property [get_cells $macro] ref_name]
  foreach {group pattern} [dict get $pin_groups $cell] {
    set pins [get_pins $macro/$pattern]
    if {![llength $pins]} {
      error "$macro has no pin $pattern"
    }
    set selection [expr {$group eq "read data" ? [list -through $pins] : [list -to $pins]}]
    foreach side {max min} {
      puts $results [join [concat [list path $macro $cell $group $side] [worst $side {*}$selection]] \t]
      if {$macro eq $example && (($side eq "max" && $corner eq "slow") || ($side eq "min" && $corner eq "fast"))} {
        puts $paths "$mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $macro $group"
        puts $paths [capture {report_checks -path_delay $side {*}$selection -format full -fields {slew cap fanout} -digits 1}]
      }
    }
  }
}
close $paths

puts $results "complete\t1"
close $results
