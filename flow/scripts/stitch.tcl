# a synchronizer's first stage never ends a chain, nor a flop that drives a port already
proc can_end_chain {inst} {
  global scan_keep_off_chain_end
  foreach pattern $scan_keep_off_chain_end {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

# scan flops by clock domain, with their placed centres
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# chain ports by domain, the reserved ones first and the rest shared out by flop count
set open_ports [free_scan_inputs]
set ports_of {}
dict for {domain ports} $scan_domain_ports {
  foreach port $ports {
    set index [lsearch -exact $open_ports $port]
    if {$index < 0} {
      error "$port is reserved for $domain but is no free scan input"
    }
    set open_ports [lreplace $open_ports $index $index]
  }
  dict set ports_of $domain $ports
}
set sharing {}
foreach domain [lsort [dict keys $domains]] {
  if {![dict exists $ports_of $domain]} {
    lappend sharing $domain
  }
}
if {[llength $sharing] > [llength $open_ports]} {
  error "[llength $sharing] clock domains share [llength $open_ports] scan inputs"
}
set flop_total 0
foreach domain $sharing {
  incr flop_total [llength [dict get $domains $domain]]
}
set shares {}
set given 0
foreach domain $sharing {
  set share [expr {max(1, int(floor(double([llength $open_ports]) * [llength [dict get $domains $domain]] / $flop_total)))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < [llength $open_ports]} {
  set worst ""
  foreach domain $sharing {
    set length [expr {double([llength [dict get $domains $domain]]) / [dict get $shares $domain]}]
    if {$worst eq "" || $length > $worst_length} {
      set worst $domain
      set worst_length $length
    }
  }
  dict incr shares $worst
  incr given
}
foreach domain $sharing {
  set share [dict get $shares $domain]
  dict set ports_of $domain [lrange $open_ports 0 [expr {$share - 1}]]
  set open_ports [lrange $open_ports $share end]
}

# each chain takes a horizontal stripe of its domain, out along the lower half and back along the upper
set chains {}
dict for {domain flops} $domains {
  set ports [dict get $ports_of $domain]
  set share [llength $ports]
  set scan_x 0.0
  foreach name $ports {
    set scan_x [expr {$scan_x + [ord::dbu_to_microns [[[$block findBTerm $name] getBBox] xMin]]}]
  }
  set start_east [expr {$scan_x / $share > $die_width / 2}]
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $share} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $share}] [expr {($chain + 1) * $count / $share - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set outward [lsort -real -index 1 -decreasing [lrange $stripe 0 [expr {$half - 1}]]]
    set back [lsort -real -index 1 [lrange $stripe $half end]]
    if {!$start_east} {
      set outward [lreverse $outward]
      set back [lreverse $back]
    }
    set order {}
    foreach flop [concat $outward $back] {
      lappend order [lindex $flop 0]
    }

    # the chain ends on the nearest flop that may drive the port
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[can_end_chain [lindex $order $index]]} break
    }
    if {$index < 0} {
      error "no flop of a $domain chain may end it"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list $domain $order [lindex $ports $chain]]
  }
}

# each chain from its input port through SI and QN to its output port
set report [open $report_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain domain order scan_input
  set scan_output [string map {scan_in scan_out} $scan_input]
  if {[llength $order] > 800} {
    error "chain $scan_input has [llength $order] flops, over 800"
  }
  set net [[$block findBTerm $scan_input] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$inst getName] drives nothing"
    }
  }
  set port_net [[$block findBTerm $scan_output] getNet]
  set tie_net $port_net
  while {1} {
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL" || [llength [$tie_net getITerms]] != 1} {
      error "$scan_output is not tied low alone"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input_net NULL
    if {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
    } elseif {![string match TIELO* $master]} {
      error "$scan_output is driven by $master [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
    if {$tie_net ne $port_net} {
      odb::dbNet_destroy $tie_net
    }
    if {$input_net eq "NULL"} break
    set tie_net $input_net
  }
  $port_net mergeNet $net
  puts $report "$scan_input $scan_output $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
