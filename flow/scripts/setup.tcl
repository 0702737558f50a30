source flow/scripts/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set out_dir build/$level
set report_dir $out_dir/reports
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition $partition_modules {
  read_lef build/$partition/views/$partition.lef
}

# the kit's fast and slow views differ in a few arcs, and one macro view serves both corners
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
  foreach partition $partition_modules {
    read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
  }
}

# block ports by name pattern, in bit order
proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    lappend found [list [regsub {\[[0-9]+\]$} $name {}] $index $name]
  }
  if {![llength $found]} {
    error "port pattern $pattern matches no port"
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# scan inputs that the netlist leaves unconnected, one for each chain of this level
proc free_scan_inputs {} {
  global block
  set free {}
  foreach name [ports_matching scan_in*] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $name
    }
  }
  return $free
}

# the clock port behind a register, through clock gates and buffers
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# load the design, from the netlist at the first physical stage
proc load_design {database} {
  global top_module db block
  if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $top_module
  } else {
    read_db $database
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_dont_use $::dont_use_cells
}

# constraints, with every sta warning counted as an error
proc read_constraints {{file ""}} {
  global level
  if {$file eq ""} {
    set file constraints/$level.sdc
  }
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING (STA-[0-9]+)\]} $log -> code]} {
    error "$file raised $code, read as an error"
  }
}

# estimated parasitics, with the clock on M5
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
