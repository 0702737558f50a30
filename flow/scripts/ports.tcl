proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the cells that a port net reaches through repeaters
proc port_fanout {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# registers that take a port straight, or through one gate of their own such as a
# synchronous reset, and registers that drive a port through repeaters alone
proc port_registers {} {
  global block
  set pairs {}
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set register ""
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set upstream [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$upstream eq "NULL" ? "NULL" : [$upstream getFirstOutput]}]
      }
      if {$driver ne "NULL" && [is_register [$driver getInst]]} {
        set register [$driver getInst]
      }
    } else {
      set sinks [port_fanout $net]
      if {[llength $sinks] != 1} continue
      set sink [lindex $sinks 0]
      set inst [$sink getInst]
      if {[[$sink getMTerm] getSigType] eq "CLOCK"} continue
      if {![is_register $inst]} {
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
          }
        }
        if {$output eq "" || $output eq "NULL"} continue
        set next [port_fanout $output]
        if {[llength $next] != 1} continue
        set inst [[lindex $next 0] getInst]
        if {![is_register $inst]} continue
      }
      set register $inst
    }
    if {$register eq "" || [dict exists $taken [$register getName]]} continue
    dict set taken [$register getName] 1
    lappend pairs [list $register $bterm]
  }
  return $pairs
}
