source flow/scripts/grt_balance.tcl

# the partitions' clock pins against the top's register mean on global-route wires, which
# differed from the tree stage's placement estimate by 40 to 45 ps on the east lanes
set clock_report [open $report_dir/grt_clock_pins.txt w]
foreach port $clock_ports {
  set arrivals {}
  foreach pin [all_registers -clock $port -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} continue
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $clock_report "$port registers [llength $arrivals] mean [format %.1f $target]"
  foreach inst [$block getInsts] {
    set partition [[$inst getMaster] getName]
    if {[lsearch -exact $partition_modules $partition] < 0} continue
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set file [open build/$partition/views/${partition}_[lindex $corners 0]_latency.txt]
    set latency ""
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq $port} {
        set latency [lindex $line 1]
      }
    }
    close $file
    set pin_arrival [get_property [get_pins "[$inst getName]/$port"] arrival_max_rise]
    puts $clock_report "[$inst getName]/$port at [format %.1f $pin_arrival], registers at [format %.1f [expr {$pin_arrival + $latency}]], [format %+.1f [expr {$pin_arrival + $latency - $target}]] from the top's mean"
  }
}
close $clock_report
