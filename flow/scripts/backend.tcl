# clock tree, in the first flavour
set cts_root_buffer BUFx24_ASAP7_75t_$primary_vt
set cts_buffers [list BUFx12_ASAP7_75t_$primary_vt]
set cts_port_buffer BUFx6f_ASAP7_75t_$primary_vt
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_extra_args {}

# margins of the timing repairs, in ps
set hold_margin 10.0
set cts_setup_margin 15.0
set grt_setup_margin 10.0

# global-route capacity kept back on each layer for the detailed router
set grt_adjustment 0.2

# clock gates and macros are moved on the tree after it is built; a macro is clocked this
# much ahead of the registers at the slow corner, since its inputs hold for 50 ps
set clock_ports {clk_core}
set cts_macro_advance 110.0
set cts_wire_weight 0.2
# registers further than this from the mean move too, since sign-off holds port registers to 44 ps
set cts_register_tolerance 35.0
set cts_port_tolerance 10.0
set cts_move_distance 20.0
set cts_buffer_delay 25.0

# clock wires longer than this from the port buffer to the roots are buffered
set cts_trunk_length 45.0

# spans (x plus y, driver included) and feed length from the clock plan (doc/plan.rst, clock tree sizing)
set cts_leaf_span 35.0
set cts_branch_span 75.0
set cts_feed_length 50.0
# a leaf takes no more than this many registers, and a branch net this many buffers
set cts_leaf_size 32
set cts_branch_size 12

# long routed wires get buffers, since a weak port buffer on 140 um of M2 took 140 ps
set max_wire_length 80

# slew and load repair aims this many percent under the Liberty limits, since routed
# wires came out up to 9% slower than their global-route estimate
set slew_margin 15
