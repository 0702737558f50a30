# the partitions' clock pins leave the tree builder's view, since the trunk below drives them
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $partition_modules [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_ports || [$iterm getNet] eq "NULL"} continue
    lappend partition_clock_pins [list $iterm [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "partition clock pins held off the tree: [llength $partition_clock_pins]"
