yosys -import
source flow/scripts/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set out_dir build/$::env(LEVEL)
set report_dir $out_dir/reports

foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty -lib $lib
}

set slang_args [list --top $top_module --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# the frontend hands generate variables of a partition to its instance as parameters, which the netlist must not carry
foreach module $blackbox_modules {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

synth -top $top_module -flatten -noabc
opt -purge

# register names for equivalence
splitnets
yosys rename -wire t:\$_*DFF*

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib -dont_use DFFHQx4*
opt

set liberty_args {}
foreach lib $cell_libs(slow) {
  lappend liberty_args -liberty $lib
}
# scan flops come from the scan stage, clock gates from their wrapper
set dont_use_args {}
foreach cell [concat $dont_use_cells SDF* ICG*] {
  lappend dont_use_args -dont_use $cell
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args

opt_clean -purge
setundef -zero
hilomap -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# summary figures
set stat_text [read [open $report_dir/synth_stat.txt]]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat_text -> cell_area
set cell_count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set flop_count [lindex [tee -q -s result.string select -count t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*] 0]
set slvt_count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set macro_count [lindex [tee -q -s result.string select -count t:fake*] 0]
set summary [open $report_dir/synth.txt w]
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary "macros $macro_count"
puts $summary "cell_area_um2 $cell_area"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
close $summary
