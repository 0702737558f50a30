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

# the top's own registers hang on a tree for each side of the gather, rooted at that side's tap of the
# partitions' trunk (cts_after.tcl), as the plan carries the trunk in the channels to the partitions and
# the top's registers alike: the gather blocks every layer up to M6 and M7 runs north-south, so one
# tree's branch across the die took a 190 um detour through the south band and clocked the tile
# registers 89 ps after the registers' mean at the fast corner once routed (run 47)
set die [$block getDieArea]
set axis [expr {([$die xMin] + [$die xMax]) / 2}]
set side_master [$db findMaster $cts_root_buffer]
set gather ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pyr_gather"} {
    set gather $inst
  }
}
set tree_nets {}
set tap_places [dict create]
foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach entry $partition_clock_pins {
    lassign $entry iterm name
    if {$name eq $port} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    lappend tree_nets [$port_net getName]
    continue
  }

  # each side's tap at the mean of the western pins and its mirror
  set tap_y 0
  set west_x 0
  set west_count 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set tap_y [expr {$tap_y + $y / double([llength $pins])}]
    if {$x < $axis} {
      set west_x [expr {$west_x + $x}]
      incr west_count
    }
  }
  set west_x [expr {$west_x / double($west_count)}]
  dict set tap_places $port [dict create west [list $west_x $tap_y] east [list [expr {2 * $axis - $west_x}] $tap_y]]

  # the band cells above and below the gather belong to the west side, since the tile registers
  # there straddled the axis and the two registers of a tile bit came on different trees
  set split [expr {[[$gather getBBox] xMax]}]
  set sides [dict create west {} east {}]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$x < $split ? "west" : "east"}] $iterm
  }
  foreach side {west east} {
    set iterms [dict get $sides $side]
    if {![llength $iterms]} continue
    set root [odb::dbInst_create $block $side_master [$block makeNewInstName NULL clkside]]
    set net [odb::dbNet_create $block [$block makeNewNetName NULL clkside]]
    $net setSigType CLOCK
    lassign [dict get $tap_places $port $side] x y
    $root setLocation [expr {int($x)}] [expr {int($y)}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
    puts "$port $side tree: [llength $iterms] clock pins"
    # the nets behind clock gates get trees of their own, since the builder builds listed nets alone
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
}
# the builder takes the names as one string, split at spaces
lappend cts_extra_args -clk_nets [join $tree_nets " "]
