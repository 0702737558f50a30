source flow/scripts/setup.tcl
load_design $out_dir/2_floorplan.odb

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# every register becomes a mux-scan flop; the kit has no scan twin of a flop with a reset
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

# flop counts against the chain limit of 800
set chains [llength [free_scan_inputs]]
set longest [expr {($swapped + $chains - 1) / $chains}]
set report [open $report_dir/scan.txt w]
puts $report "flops $swapped"
puts $report "scan_ports $chains"
puts $report "longest_chain $longest"
puts $report "fewest_chains [expr {($swapped + 799) / 800}]"
close $report
if {$longest > 800} {
  error "$swapped flops on $chains chains is $longest a chain, over 800"
}

write_db $out_dir/3_scan.odb
