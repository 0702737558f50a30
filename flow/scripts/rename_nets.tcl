# a net that shares its name with a cell is renamed, since Verilog and SPEF readers take both as one name
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]] && ![llength [$net getBTerms]]} {
    $net rename "[$net getName]_net"
  }
}
