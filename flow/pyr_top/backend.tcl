# settings of the stages after placement
set clock_ports {clk_core clk_ring}

# the tree's nets take no double spacing here, since in the channels the global router
# kept stripping that rule from one net at a time and starting over
set cts_extra_args {-apply_ndr none}

# the kit's hold cells serve hold repair here, since plain buffers took 2,753 cells,
# 1,617 of them on scan inputs, and crowded the channels; HB3 and HB4 are left out, since
# three HB4 or four HB3 on a tile input (90 to 115 ps each at the slow corner) broke its setup by
# 160 and 79 ps where the fast corner wanted about 15 ps
set dont_use_cells [lsearch -all -inline -not $dont_use_cells {*xp*_ASAP7*}]
foreach cell [get_lib_cells *xp*_ASAP7*] {
  if {![string match HB* [get_name $cell]] || [string match HB3* [get_name $cell]] || [string match HB4* [get_name $cell]]} {
    lappend dont_use_cells [get_name $cell]
  }
}
set dont_use_cells [lsort -unique $dont_use_cells]

# the channels' leaves stand far apart, and at 20 um the top's registers spread from 492 to 606 ps
set cts_move_distance 40.0

# the top's clock nets cross the bands, and on M4 one ring leaf took 174 ps at the fast corner
set clock_bottom_layer M6

# a leaf takes moved registers only up to this load, since without a limit one leaf buffer
# of the east channel drove 106 registers over 50 um (190 ps of slew)
set cts_leaf_limit 30

# leaves spread over more than 30 um (x plus y) are split here, since at 40 um a leaf of the east
# side's tree drove 31 tile registers over 33 um in the south band and read 70.8 ps at their clock
# pins at the typical corner on global-route wires (run 65)
set cts_leaf_span 30.0

# the partitions' clock pins hang on a trunk of the top's own, mirrored about the die's axis,
# since the tree builder's branches to the east lanes came out 40 to 45 ps late once routed
set cts_before_tree flow/pyr_top/cts_before.tcl
set cts_after_tree flow/pyr_top/cts_after.tcl
set cts_partition_trunk_length 30.0
set grt_after_route flow/pyr_top/grt_after.tcl

# the top's tree roots lie beyond the gather from the clock pin, so no straight trunk reaches them
set cts_trunk_length 1000.0

# the lanes' pins stand in the upper half of their edge since the closure round, so the channels
# carry them all near the die's middle, where the first route ended 751 gcells over at a fifth kept back
set grt_adjustment 0.1

# split twins stand halfway between their leaf's buffer and the registers they take, since beside the
# buffer a twin drove the tile registers over long wires (clksplit3781, 84 ps for that stage at the
# slow corner in run 51's global route), whose share of the delay grows at the fast corner, so that
# hold repair put five HB2 cells on a tile input (-19.8 ps setup at global route, run 57's first try)
set cts_twin_pull 0.5

# the stages after placement time each partition against a slow view with its inputs held to the
# partition's own early and late input budgets (flow/scripts/budget_view.py), since the partitions'
# own views ask less than their budgets and the top then gave the gather's lane_rsp_*, warpN_req_*
# and scan_in 5 to 41 ps less than the gather is built and signed off with (run 68), and with the
# early side alone took warp1_req_y 15.1 ps past its late budget (trial run 73); a view takes the
# place of the first only when read ahead of the design, so scripts with a design loaded keep
# the partitions' own views
if {[ord::get_db_block] eq "NULL" && "slow" in $corners} {
  foreach partition $partition_modules {
    read_liberty -corner slow build/pyr_top/views/${partition}_slow_budget.lib
  }
}
