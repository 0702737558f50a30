source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
load_design $out_dir/5_place.odb

# every fault below must stop the check that the placement stage runs
proc expect_caught {fault script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $fault: $message"
  } else {
    error "$fault passed its check"
  }
}

# the placed design itself passes
read_constraints
check_macros
check_supplies
check_constrained
check_flavours

# a constraint that matches nothing
set faulty_sdc $out_dir/reports/faulty.sdc
set file [open $faulty_sdc w]
puts $file "set_false_path -from \[get_ports no_such_port\]"
close $file
expect_caught "a constraint matching nothing" {read_constraints $faulty_sdc}

# registers and ports without their clock
delete_clock [all_clocks]
expect_caught "unconstrained endpoints" {check_constrained}

# a macro off the site grid, then on top of another
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro [lindex $macros 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
$macro setPlacementStatus FIRM
expect_caught "a macro off the grid" {check_macros}
set other [lindex $macros 1]
$macro setPlacementStatus PLACED
$macro setLocation {*}[$other getLocation]
$macro setPlacementStatus FIRM
expect_caught "overlapping macros" {check_macros}
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM
check_macros

# a cell cut from its supply
set cell [lindex $cells end]
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_caught "an unconnected supply" {check_supplies}
$supply connect $supply_net

# SLVT over its share
set swapped 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [string match TAPCELL* $master] || $swapped > [llength $cells] / 2} continue
  set twin [$db findMaster [regsub {_L$} $master _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
expect_caught "too many SLVT cells" {check_flavours}
