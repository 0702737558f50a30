source flow/scripts/setup.tcl
source flow/scripts/backend.tcl
source flow/$level/backend.tcl
load_design $out_dir/7_grt.odb
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $out_dir/logs/route_maze.log \
  -droute_end_iter 64 -verbose 1

# antennas on the detailed wires, mended by the router's layer changes
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  # the kit has no diode cell, so only layer jumpers mend a net
  if {![repair_antennas -jumper_only]} break
  detailed_route -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
}

set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
write_db $out_dir/7_route.odb
set report [open $report_dir/route.txt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_nets $antenna_nets"
close $report
