source flow/scripts/platform.tcl

set buffers {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set input_slews {40 60}
set layers {M5 M6 M7}
set lengths {}
for {set length 0} {$length <= 150} {incr length 5} {
  lappend lengths $length
}
set table_loads {10 25 50 100}
set flop_counts {8 16 24}
set macro_load 50
set output runs/clock_table.txt

proc platform_path {path} {
  return [string map [list $::env(FLOW_HOME)/ {$FLOW_HOME/}] $path]
}

proc read_text {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# clock-path slew limit of every level, less the route margin
set slew_limit ""
foreach level {pyr_lane pyr_gather pyr_top} {
  if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read_text constraints/$level.sdc] -> limit]} {
    error "constraints/$level.sdc sets no clock-path slew limit"
  }
  if {$slew_limit ne "" && $limit != $slew_limit} {
    error "the levels' clock-path slew limits differ ($slew_limit and $limit ps)"
  }
  set slew_limit $limit
}
set route_margin 0.10
set slew_target [expr {$slew_limit * (1.0 - $route_margin)}]

# slow corner views, as the flow reads them
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140
foreach lib [concat $cell_libs(slow) $macro_libs] {
  if {![file readable $lib]} {
    error "$lib is missing"
  }
  read_liberty $lib
}

proc lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    error "no slow corner Liberty view holds $name"
  }
  return [lindex $cells 0]
}

proc pin_cap {cell pin} {
  lib_cell $cell
  set pins [get_lib_pins -quiet */$cell/$pin]
  if {![llength $pins]} {
    error "$cell has no pin $pin"
  }
  return [get_property [lindex $pins 0] capacitance]
}

foreach buffer $buffers {
  lib_cell ${buffer}_ASAP7_75t_$primary_vt
}

# clock pins of the sinks
set sink_pins [list \
  [list DFFHQNx1_ASAP7_75t_$primary_vt CLK] \
  [list SDFHx1_ASAP7_75t_$primary_vt CLK] \
  [list SDFHx2_ASAP7_75t_$primary_vt CLK] \
  [list SDFHx4_ASAP7_75t_$primary_vt CLK] \
  [list ICGx1_ASAP7_75t_R CLK] \
  [list BUFx12_ASAP7_75t_$primary_vt A] \
  [list BUFx24_ASAP7_75t_$primary_vt A] \
  [list fakeram_256x64 clk] \
  [list fakeram7_128x64 clk] \
  [list fakeregfile_32x46 rclk] \
  [list fakeregfile_32x46 wclk]]
set flop_cap 0.0
foreach entry $sink_pins {
  lassign $entry cell pin
  set cap [pin_cap $cell $pin]
  dict set sink_caps "$cell/$pin" $cap
  if {[string match *DF* $cell] && $cap > $flop_cap} {
    set flop_cap $cap
  }
}

# wire widths and spacings from the technology LEF
set tech_text [read_text $tech_lef]
foreach layer $layers {
  if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer" $tech_text -> body]
      || ![regexp {\n\s*WIDTH ([0-9.]+) ;} $body -> width]
      || ![regexp {\n\s*SPACING ([0-9.]+) ;} $body -> spacing]} {
    error "$tech_lef gives no width and spacing for $layer"
  }
  set layer_width($layer) $width
  set layer_spacing($layer) $spacing
}

# per-micron r and c from the extraction rules that write the sign-off SPEF, at minimum width
# with a neighbour at minimum spacing on each side. The rules give coupling and fringe per side
# in pF/um and resistance in ohm/nm. Of the two contexts below the larger c is taken, since a
# clock net on default rules may run between signal wires over a full layer below.
set rules_file $platform_dir/rcx_patterns.rules
set rules_text [read_text $rules_file]

proc rules_table {layer context} {
  global rules_text
  set number [string range $layer 1 end]
  if {![regexp "\nMetal $number $context\nDIST count \[0-9\]+ width (\[0-9.\]+)\n(\[^A-Z\]*)END DIST" $rules_text -> width rows]} {
    error "the extraction rules have no table Metal $number $context"
  }
  return [list $width [split [string trim $rows] \n]]
}

proc side_cap {rows spacing} {
  set previous ""
  foreach row $rows {
    lassign $row distance coupling fringe
    if {$distance >= $spacing} {
      if {$previous eq "" || $distance == $spacing} {
        return [expr {($coupling + $fringe) * 1000.0}]
      }
      lassign $previous low_distance low_coupling low_fringe
      set weight [expr {($spacing - $low_distance) / ($distance - $low_distance)}]
      set low [expr {$low_coupling + $low_fringe}]
      return [expr {($low + $weight * ($coupling + $fringe - $low)) * 1000.0}]
    }
    set previous $row
  }
  error "the extraction rules stop short of spacing $spacing"
}

set rc_lines {}
foreach layer $layers {
  set number [string range $layer 1 end]
  lassign [rules_table $layer "RESOVER 0"] width rows
  if {abs($width - $layer_width($layer)) > 1e-6} {
    error "the extraction rules model $layer at width $width, the LEF at $layer_width($layer)"
  }
  set wire_res($layer) [expr {[lindex $rows 0 3] * 1000.0}]
  set wire_cap($layer) 0.0
  set contexts {}
  foreach context [list "OVER [expr {$number - 1}]" "OVER [expr {$number - 1}] UNDER [expr {$number + 1}]"] {
    lassign [rules_table $layer $context] width rows
    set cap [expr {2.0 * [side_cap $rows $layer_spacing($layer)]}]
    lappend contexts [format "%s %.4f" [string tolower [string map {" " _} $context]] $cap]
    set wire_cap($layer) [expr {max($wire_cap($layer), $cap)}]
  }
  set estimate_res ""
  set estimate_cap ""
  regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" [read_text $platform_dir/setRC.tcl] -> estimate_res estimate_cap
  if {$estimate_res eq ""} {
    error "setRC.tcl has no $layer"
  }
  lappend rc_lines [format "# %-3s %6.2f ohm/um  %.4f fF/um   (fF/um by context: %s; placement estimate %.2f ohm/um %.4f fF/um)" \
    $layer $wire_res($layer) $wire_cap($layer) [join $contexts ", "] [expr {$estimate_res * 1000.0}] $estimate_cap]
}

# loads of the table and of the derived lengths
set loads $table_loads
foreach count $flop_counts {
  lappend loads [format %.2f [expr {$count * $flop_cap}]]
}
lappend loads $macro_load
set loads [lsort -real -unique $loads]

# one buffer per case, all fed from one port, each driving its own wire to an output port
set work_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_table.[pid]]
file mkdir $work_dir
set verilog [open $work_dir/clock_table.v w]
set spef [open $work_dir/clock_table.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_table\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set ports {}
set cells {}
set index 0
foreach buffer $buffers {
  foreach layer $layers {
    foreach load $loads {
      foreach length $lengths {
        set case($buffer,$layer,$load,$length) out$index
        lappend ports out$index
        lappend cells "  ${buffer}_ASAP7_75t_$primary_vt u$index (.A(in), .Y(out$index));"

        # a pi segment per micron, with the load on the far node
        set res $wire_res($layer)
        set cap $wire_cap($layer)
        set total [expr {$length * $cap + $load}]
        puts $spef "*D_NET out$index $total\n*CONN\n*I u$index:Y O\n*P out$index O\n*CAP"
        set nodes [list u$index:Y]
        for {set k 1} {$k < $length} {incr k} {
          lappend nodes out$index:$k
        }
        lappend nodes out$index
        set count 0
        set last [expr {[llength $nodes] - 1}]
        for {set k 0} {$k <= $last} {incr k} {
          set node_cap [expr {$length ? ($k == 0 || $k == $last ? 0.5 : 1.0) * $cap : 0.0}]
          if {$k == $last} {
            set node_cap [expr {$node_cap + $load}]
          }
          puts $spef "[incr count] [lindex $nodes $k] $node_cap"
        }
        puts $spef "*RES"
        set count 0
        for {set k 1} {$k < [llength $nodes]} {incr k} {
          puts $spef "[incr count] [lindex $nodes [expr {$k - 1}]] [lindex $nodes $k] [expr {$length ? $res : 0.001}]"
        }
        puts $spef "*END\n"
        incr index
      }
    }
  }
}
puts $verilog "module clock_table (in, [join $ports {, }]);\n  input in;\n  output [join $ports {, }];"
puts $verilog [join $cells \n]
puts $verilog "endmodule"
close $verilog
close $spef

read_verilog $work_dir/clock_table.v
link_design clock_table
read_spef $work_dir/clock_table.spef
file delete -force $work_dir

# far-end slew, the worse of rise and fall, in ps
foreach input_slew $input_slews {
  set_input_transition $input_slew [get_ports in]
  foreach name [array names case] {
    set port [get_ports $case($name)]
    set slew($input_slew,$name) [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  }
}

proc longest {input_slew buffer layer load} {
  global lengths slew slew_target
  set best "-"
  foreach length $lengths {
    if {$slew($input_slew,$buffer,$layer,$load,$length) > $slew_target} {
      return $best
    }
    set best $length
  }
  return ">$best"
}

set file [open $output w]
puts $file "# generated by flow/scripts/clock_table.tcl; do not edit"
puts $file "# OpenSTA, slow corner views of the platform:"
foreach lib [concat $cell_libs(slow) $macro_libs] {
  puts $file "#   [platform_path $lib]"
}
puts $file "# wires from [platform_path $rules_file], minimum width, both neighbours at minimum spacing,"
puts $file "# the larger c of the two contexts (vias and the placement estimate of setRC.tcl not used):"
foreach line $rc_lines {
  puts $file $line
}
puts $file "# each buffer drives one wire of 1 um pi segments with a lumped load at its far end,"
puts $file "# with an ideal input slew, no derate and the default delay calculator"
puts $file ""
puts $file "clock pin capacitance (fF)"
dict for {pin cap} $sink_caps {
  puts $file [format "  %-32s %6.3f" $pin $cap]
}
puts $file ""

puts $file "far-end slew (ps), worse of rise and fall, by wire length (um)"
set heading [format "%-8s %5s %5s %7s" buffer in_ps layer load_fF]
foreach length $lengths {
  append heading [format " %5d" $length]
}
puts $file $heading
foreach buffer $buffers {
  foreach input_slew $input_slews {
    foreach layer $layers {
      foreach load $table_loads {
        set row [format "%-8s %5d %5s %7s" $buffer $input_slew $layer $load]
        foreach length $lengths {
          append row [format " %5.1f" $slew($input_slew,$buffer,$layer,$load,$length)]
        }
        puts $file $row
      }
    }
  }
}
puts $file ""

set flop_loads {}
foreach count $flop_counts {
  lappend flop_loads [format %.2f [expr {$count * $flop_cap}]]
}
puts $file [format "longest wire (um, %.0f um steps) with far-end slew within %.1f ps (%.0f ps less %.0f%% route margin)" \
  [expr {[lindex $lengths 1] - [lindex $lengths 0]}] $slew_target $slew_limit [expr {$route_margin * 100}]]
puts $file [format "flop loads at %.3f fF a clock pin, the larger of the flops above" $flop_cap]
set heading [format "%-8s %5s %5s" buffer in_ps layer]
foreach count $flop_counts load $flop_loads {
  append heading [format " %14s" "$count flops"]
}
append heading [format " %14s" "macro $macro_load fF"]
foreach load $table_loads {
  append heading [format " %8s" "$load fF"]
}
puts $file $heading
foreach input_slew $input_slews {
  foreach buffer $buffers {
    foreach layer $layers {
      set row [format "%-8s %5d %5s" $buffer $input_slew $layer]
      foreach load [concat $flop_loads $macro_load] {
        append row [format " %14s" [longest $input_slew $buffer $layer $load]]
      }
      foreach load $table_loads {
        append row [format " %8s" [longest $input_slew $buffer $layer $load]]
      }
      puts $file $row
    }
  }
}
close $file
puts "wrote $output"
