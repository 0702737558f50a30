Runs
====

Each row is one run of the flow on the RTL of its day. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, 25 ps of setup
uncertainty and ideal clocks, on wires estimated from placement. Hold, routing
and DRC figures appear once the clock tree and routing stages exist. Area is
the standard-cell area; the lane adds 4,458 um2 of macros.

=====  ==========  ============  ========  ==========  ====  ========  =====  ==========  =========================================
Run    Level       Stage         WNS (ps)  TNS (ps)    Hold  Overflow  DRC    Area (um2)  Record
=====  ==========  ============  ========  ==========  ====  ========  =====  ==========  =========================================
1      pyr_lane    placement     -925      -756,192    --    0         --     2,991       ``lane_placement.rst``, first run
2      pyr_lane    placement     -236      -12,089     --    0         --     --          ``lane_placement.rst``
3      pyr_lane    placement     -23.7     -213        --    0         --     --          ``lane_placement.rst``
4      pyr_gather  placement     -79.5     -33,182     --    0         --     3,063       ``gather_placement.rst``
5      pyr_lane    placement     +0.7      0           --    0         --     2,986       ``lane_placement.rst``
6      pyr_gather  placement     +10.4     0           --    0         --     3,063       ``gather_placement.rst``, current
7      pyr_top     placement     -529      -2,925      --    78,703    --     1,525       ``top_placement.rst``
8      pyr_top     placement     +16.1     0           --    0         --     1,525       ``top_placement.rst``, current
9      pyr_lane    placement     -0.7      -1.7        --    0         --     2,986       ``lane_placement.rst``
10     pyr_gather  clock tree    --        --          --    --        --     --          ``clock_tree.rst``, stopped in hold repair
11     pyr_lane    clock tree    -105.8    -2,303      9.1   --        --     --          ``clock_tree.rst``
12     pyr_lane    clock tree    -32.0     -324        9.6   --        --     --          ``clock_tree.rst``
13     pyr_gather  clock tree    -123.6    -515        9.5   --        --     --          ``clock_tree.rst``
14     pyr_lane    clock tree    +5.3      0           9.8   --        --     --          ``clock_tree.rst``
15     pyr_gather  clock tree    +8.7      0           9.8   --        --     --          ``clock_tree.rst``
16     pyr_lane    global route  +3.4      0           10.0  0         --     --          ``clock_tree.rst``
17     pyr_gather  global route  -71.9     -447        6.3   0         --     --          ``clock_tree.rst``
18     pyr_lane    route         --        --          --    0         stop   --          ``clock_tree.rst``, no path to macro pins
19     pyr_lane    route         --        --          --    0         stop   --          ``clock_tree.rst``, the same pins
=====  ==========  ============  ========  ==========  ====  ========  =====  ==========  =========================================

The area column is the synthesized cell area of the run's netlist where it was
recorded. ``--`` marks a figure that the stage does not produce yet, or that
was not kept for that run.
