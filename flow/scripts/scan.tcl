source flow/scripts/setup.tcl
load_design $out_dir/2_floorplan.odb

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# every register becomes a mux-scan flop, which the kit offers only for flops without a reset
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $name] || [string match SDFH* $name]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# flop counts by clock domain against the chain limit of 800
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr domains [clock_source [$inst findITerm CLK]]
  }
}
set chains [llength [free_scan_inputs]]
set fewest 0
set report [open $report_dir/scan.txt w]
puts $report "flops $swapped"
dict for {domain count} $domains {
  puts $report "flops_$domain $count"
  incr fewest [expr {($count + 799) / 800}]
}
puts $report "scan_ports $chains"
puts $report "fewest_chains $fewest"
close $report
if {$fewest > $chains} {
  error "$swapped flops need $fewest chains of at most 800, the level has $chains scan ports"
}

write_db $out_dir/3_scan.odb
