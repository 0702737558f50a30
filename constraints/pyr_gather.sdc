set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk_core
set core_period 888.9
if {$mode eq "shift"} {
  set core_period 5000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 10.0 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins by mode
if {$mode in {func bist}} {
  # functional and BIST use run with the test logic off
  set_case_analysis 0 [get_ports test_mode]
  # the scan muxes pass D outside shift
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift runs in test mode
  set_case_analysis 1 [get_ports test_mode]
  # every chain loads from its SI in shift
  set_case_analysis 1 [get_ports scan_en]
}

# clock edges
# the tree is built to this slew at the slow corner, so that the typical corner keeps to 60 ps
set_max_transition -clock_path 80.0 [all_clocks]

# port electricals
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets, three tenths of the period inside the gather
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.70 * $core_period}]
# every partition port is driven by a register's output at the fast corner's clock to Q or
# later, so inputs may count on 30 ps of hold and outputs keep that much for the next level
set hold_budget 30.0
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $hold_budget $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min [expr {-$hold_budget}] [all_outputs]

# test pins in the flow's own timing, where neither is held
if {$mode eq "flow"} {
  set test_pins [get_ports {scan_en test_mode}]
  # the test pins change only between test clock cycles, so the flow gives them two core periods
  set_multicycle_path -setup 2 -from $test_pins
  # the hold check stays on the launching edge
  set_multicycle_path -hold 1 -from $test_pins
}
