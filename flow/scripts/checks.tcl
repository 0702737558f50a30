# macros fixed on the site grid, inside the core, apart
proc check_macros {} {
  global block
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      error "macro $name is off the site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
}

# every supply pin on its net, and both nets whole
proc check_supplies {} {
  global block
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# every endpoint constrained and every register clocked
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  if {[string trim $setup_log] ne ""} {
    error "check_setup finds unconstrained or unclocked logic"
  }
}

# share of SLVT cells, at most 35%
proc check_flavours {} {
  global block
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt_count
    }
  }
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  if {$slvt_pct > 35.0} {
    error [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_pct]
  }
  return [list $cell_count $slvt_pct]
}
