source flow/scripts/setup.tcl
load_design $out_dir/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
  }
}

# macros and partitions take their supply from their pins under the straps
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
# macros that draw more current than their pins take from the core straps get straps of their own
if {[info exists pdn_macro_straps]} {
  foreach entry $pdn_macro_straps {
    lassign $entry master layer width spacing pitch offset
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells [list $master] -halo {1 1 1 1}
    add_pdn_stripe -grid $master -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    foreach connect $pdn_macro_connects {
      add_pdn_connect -grid $master -layers [lrange $connect 0 1]
    }
    add_pdn_connect -grid $master -layers [list $layer $supply_pin_layer]
    set macro_masters [lsearch -all -inline -not -exact $macro_masters $master]
  }
}

if {[llength $macro_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1 1 1 1}
  foreach connect $pdn_macro_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid macros -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid macros -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
    }
  }
}

pdngen

# the deck allows no M4 shape whose height is an even multiple of the layer's minimum width
# (M4.W.3); the M4-M5 vias take the height of the macros' 0.096 um M4 supply rails, so each such
# via's M4 plate grows by one minimum width to the next odd multiple (0.120 um) and keeps its cuts
set m4_min [[[ord::get_db_tech] findLayer M4] getWidth]
set widened {}
foreach via [$block getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} continue
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $m4_min) == 0} {
    $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $m4_min / 2}]
    $via setViaParams $params
    lappend widened [$via getName]
  }
}
puts "M4 plates widened to an odd multiple of the minimum width: [llength $widened] via types $widened"

# supplies leave the block on their pin layer alone
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out_dir/4_pdn.odb
