Runs
====

Each row is one run of the flow on the RTL of its day. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets and 25 ps of
setup uncertainty: with ideal clocks on wires estimated from placement up to
placement, with the built tree after it, on global-route wires at global
route, and from the sign-off command's own extraction for a routed level
(rows 20, 21, 27, 28, 34, 36 to 38, 41, 44, 45, 48, 49, 54, 56, and the ECO rows of 58, 60, 62, 64, 67, 68, 69, 70, 71, 72, 76, 80, 83 and 86 for the partitions, and 83, 84 and 86 for the top). Hold is the worst hold slack in ps, or "met" from sign-off.
DRC counts the detailed router's remaining violations. Area is
the standard-cell area; the lane adds 4,458 um2 of macros.

=====  ==========  ============  ========  ==========  ======  ========  =====  ==========  =========================================
Run    Level       Stage         WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Area (um2)  Record
=====  ==========  ============  ========  ==========  ======  ========  =====  ==========  =========================================
1      pyr_lane    placement     -925      -756,192    --      0         --     2,991       ``lane_placement.rst``, first run
2      pyr_lane    placement     -236      -12,089     --      0         --     --          ``lane_placement.rst``
3      pyr_lane    placement     -23.7     -213        --      0         --     --          ``lane_placement.rst``
4      pyr_gather  placement     -79.5     -33,182     --      0         --     3,063       ``gather_placement.rst``
5      pyr_lane    placement     +0.7      0           --      0         --     2,986       ``lane_placement.rst``
6      pyr_gather  placement     +10.4     0           --      0         --     3,063       ``gather_placement.rst``
7      pyr_top     placement     -529      -2,925      --      78,703    --     1,525       ``top_placement.rst``
8      pyr_top     placement     +16.1     0           --      0         --     1,525       ``top_placement.rst``
9      pyr_lane    placement     -0.7      -1.7        --      0         --     2,986       ``lane_placement.rst``
10     pyr_gather  clock tree    --        --          --      --        --     --          ``clock_tree.rst``, stopped in hold repair
11     pyr_lane    clock tree    -105.8    -2,303      9.1     --        --     --          ``clock_tree.rst``
12     pyr_lane    clock tree    -32.0     -324        9.6     --        --     --          ``clock_tree.rst``
13     pyr_gather  clock tree    -123.6    -515        9.5     --        --     --          ``clock_tree.rst``
14     pyr_lane    clock tree    +5.3      0           9.8     --        --     --          ``clock_tree.rst``
15     pyr_gather  clock tree    +8.7      0           9.8     --        --     --          ``clock_tree.rst``
16     pyr_lane    global route  +3.4      0           10.0    0         --     --          ``clock_tree.rst``
17     pyr_gather  global route  -71.9     -447        6.3     0         --     --          ``clock_tree.rst``
18     pyr_lane    route         --        --          --      0         stop   --          ``clock_tree.rst``, no path to macro pins
19     pyr_lane    route         --        --          --      0         stop   --          ``clock_tree.rst``, the same pins
20     pyr_lane    route         -3.0      -3.0        met     0         2      --          ``eco.rst``, sign-off run
21     pyr_gather  route         -14.1     -79.3       met     0         0      --          ``eco.rst``, sign-off run
22     pyr_top     placement     +53.0     0           --      62        --     --          ``top_clock_tree.rst``
23     pyr_top     clock tree    -403.4    -210,910    6.3     --        --     --          ``top_clock_tree.rst``
24     pyr_top     clock tree    -482.4    -65,851     9.6     --        --     --          ``top_clock_tree.rst``
25     pyr_top     clock tree    +15.7     0           9.6     --        --     --          ``top_clock_tree.rst``
26     pyr_top     global route  --        --          --      stop      --     --          ``top_clock_tree.rst``
27     pyr_lane    route         -21.6     -21.6       met     0         0      --          ``eco.rst``, sign-off run
28     pyr_gather  route         +5.8      0           met     0         0      --          ``eco.rst``, sign-off run
29     pyr_top     global route  --        --          --      539       --     --          ``top_route.rst``, trial on run 22
30     pyr_top     placement     +8.3      0           --      0         --     --          ``top_route.rst``, trial, 9.0 um channels
31     pyr_top     clock tree    -8.3      -8.3        1.7     stop      --     --          ``top_route.rst``, trial, 10.1 um channels
32     pyr_top     clock tree    -81.7     -81.7       1.9     --        --     --          ``top_route.rst``, trial, hold cells
33     pyr_top     global route  -134.1    -4,993      10.0    0         --     --          ``top_route.rst``, trial
34     pyr_top     route         -108.6    -186.5      -26.3   0         0      --          ``top_route.rst``, sign-off run
35     pyr_top     global route  --        --          -336    --        --     --          ``top_route.rst``, trial, stopped
36     pyr_top     route         -55.6     -55.6       -23.5   0         0      --          ``top_route.rst``, sign-off run
37     pyr_top     route         -77.5     -77.5       -7.5    0         0      --          ``top_route.rst``, sign-off run
38     pyr_top     route         -78.0     -78.0       -6.7    0         0      --          ``top_route.rst``, sign-off run
39     pyr_lane    placement     -99.2     -735.7      --      0         --     2,986       ``closure.rst``, port registers beside the macro row
40     pyr_lane    global route  -21.7     -194.8      9.8     0         --     --          ``closure.rst``, before the port balancing
41     pyr_lane    route         +6.9      0           +5.6    0         0      --          ``closure.rst``, flow's extraction; sign-off found opens and 1.65% IR drop
42     pyr_gather  global route  --        --          --      994       --     --          ``closure.rst``, trial, every port register held
43     pyr_gather  global route  --        --          --      stop      --     --          ``closure.rst``, second route over capacity
44     pyr_lane    route         +1.0      0           +6.1    0         0      --          ``closure.rst``, sign-off run
46     pyr_top     global route  -2.1      -2.6        9.7     0         --     --          ``closure.rst``, trial on run 38's views
45     pyr_gather  route         -22.7     -30.5       +5.1    0         0      --          ``closure.rst``, sign-off run
47     pyr_top     global route  -16.6     -32.2       +4.9    0         --     1,566       ``closure.rst``, final partitions, at a tenth kept back
47     pyr_top     route         -61.4     --          -37.8   0         2      --          ``closure.rst``, flow's extraction; ECO reroute stopped unconverged
48     pyr_lane    global route  -24.3     -151.2      10.0    0         --     --          ``closure2.rst``, rows under the macro row cleared
48     pyr_lane    route         -4.5      -10.3       +5.9    0         0      --          ``closure2.rst``, sign-off run
49     pyr_gather  global route  +10.6     0           9.1     0         --     --          ``closure2.rst``, twins beside their leaf
49     pyr_gather  route         +5.4      0           +4.2    0         0      --          ``closure2.rst``, sign-off run
50     pyr_top     global route  -175.3    -5,388      -13.4   stop      --     --          ``closure2.rst``, trial, side roots in the north band
50     pyr_top     global route  +10.3     0           10.0    0         --     --          ``closure2.rst``, trial, side roots at the taps
51     pyr_top     clock tree    +6.0      0           8.8     --        --     --          ``closure2.rst``, final partitions
51     pyr_top     global route  -17.0     -66.5       +3.0    0         --     --          ``closure2.rst``, 2,628 hold cells
51     pyr_top     route         --        --          --      0         33     --          ``closure2.rst``, stopped after 33 passes
51     pyr_top     route         --        --          --      0         8      --          ``closure2.rst``, again, stopped after 48 passes
52     pyr_top     clock tree    +19.7     0           -78.3   --        --     --          ``closure2.rst``, trial, no hold repair at the tree stage
52     pyr_top     global route  -16.2     -83.9       -26.7   0         --     --          ``closure2.rst``, trial, 2,248 hold cells, hold left open
53     pyr_gather  clock tree    +14.6     0           +9.9    --        --     --          ``closure2.rst``, trial, twins halfway to their registers
53     pyr_gather  global route  -7.6      -7.6        +9.3    0         --     --          ``closure2.rst``, trial, no clock pin over 60 ps (typical)
54     pyr_lane    ECO           +6.9      0           -0.2    0         0      --          ``closure2.rst``, sign-off run, ECO on extracted wires
55     pyr_gather  ECO           --        --          --      0         0      --          ``closure2.rst``, ECO again, run 49's database byte for byte
56     pyr_lane    ECO           +2.7      0           +3.8    0         0      --          ``closure2.rst``, sign-off run, PASS
57     pyr_top     global route  -19.8     -90.9       +9.4    0         --     --          ``closure2.rst``, on lane 56, whole trunk steps, 2,148 hold cells
58     pyr_top     clock tree    -0.7      -0.7        +9.9    --        --     --          ``closure2.rst``, gates on their own side's tree
58     pyr_top     global route  -3.6      -3.6        +10.0   0         --     --          ``closure2.rst``, 1,262 hold cells
58     pyr_top     route         --        --          --      0         1      --          ``closure2.rst``, 38 min at eight threads
58     pyr_top     ECO           +2.1      0           +5.0    0         0      2,213       ``closure2.rst``, sign-off run, FAIL (ir, drc)
59     pyr_top     clock tree    +18.9     0           +10.0   --        --     --          ``closure2.rst``, trial, tree buffers to their loads' centre
59     pyr_top     global route  -52.9     -52.9       +5.0    0         --     --          ``closure2.rst``, trial, 1,086 hold cells, not kept
60     pyr_gather  clock tree    +14.6     0           +9.9    --        --     --          ``closure2.rst``, twins halfway to their registers
60     pyr_gather  global route  -7.6      -7.6        +9.3    0         --     --          ``closure2.rst``
60     pyr_gather  route         --        --          --      0         0      --          ``closure2.rst``, 2 h 36 min at four threads
60     pyr_gather  ECO           +5.2      0           +3.3    0         0      3,981       ``closure2.rst``, sign-off run, PASS, current
61     pyr_top     clock tree    -13.1     -57.1       +9.8    --        --     --          ``closure2.rst``, on gather 60, 1,370 hold buffers
61     pyr_top     global route  +6.9      0           +10.1   0         --     --          ``closure2.rst``, 1,377 hold cells
61     pyr_top     route         --        --          --      0         4      --          ``closure2.rst``, 51 min at eight threads
61     pyr_top     ECO           -12.9     --          +0.2    0         117    --          ``closure2.rst``, reroute of a delay-cell slew buffer's net, not kept
62     pyr_lane    route         --        --          --      0         0      --          ``closure2.rst``, from its power grid, M4 via plates 0.120 um
62     pyr_lane    ECO           +2.7      0           +3.8    0         0      --          ``closure2.rst``, sign-off run, PASS, current
63     pyr_top     ECO           --        --          --      0         119    --          ``closure2.rst``, on run 61's route, stopped after 50 passes
64     pyr_top     ECO           -11.2     -11.2       +1.1    0         0      2,233       ``closure2.rst``, on run 61's route, sign-off run, FAIL (slack, stale drc row)
65     pyr_top     placement     -166.3    -327.7      --      63        --     --          ``closure3.rst``, core reset copies for each lane, from synthesis on lanes 62 and gather 60
65     pyr_top     clock tree    +10.6     0           +9.8    --        --     --          ``closure3.rst``, far leaves pulled in, long wires buffered on placement wires
65     pyr_top     global route  -101.7    -191.7      +9.6    0         --     --          ``closure3.rst``, lane 2's scan nets round the gather, stopped
66     pyr_top     placement     +76.7     0           --      126       --     --          ``closure3.rst``, station bits held at their pins
66     pyr_top     clock tree    +23.0     0           +9.6    --        --     --          ``closure3.rst``
66     pyr_top     global route  +11.0     0           +10.1   0         --     --          ``closure3.rst``, 25 clock pins over 60 ps at the typical corner, stopped
67     pyr_top     clock tree    +19.3     0           +10.1   --        --     --          ``closure3.rst``, leaves split over 30 um
67     pyr_top     global route  +11.5     0           +10.1   0         --     --          ``closure3.rst``, no clock pin over 60 ps at the typical corner
67     pyr_top     route         --        --          --      0         0      --          ``closure3.rst``, 17 min at eight threads
67     pyr_top     ECO           +9.6      0           +5.6    0         0      2,144       ``closure3.rst``, sign-off run, OPEN (ir, tool), current
68     pyr_lane    ECO           +2.7      0           +3.8    0         0      3,724       ``release.rst``, release run of d6a88d7 from a clean checkout, run 62 byte for byte, PASS
68     pyr_gather  ECO           +5.2      0           +3.3    0         0      3,981       ``release.rst``, release run, run 60 byte for byte, PASS
68     pyr_top     ECO           +9.6      0           +5.6    0         0      2,144       ``release.rst``, release run, run 67 byte for byte, OPEN (ir, tool)
69     pyr_top     ECO           +9.5      0           +1.7    0         0      2,151       ``release.rst``, trial in a scratch checkout, branches split, route and ECO at four threads, not in the flow
70     pyr_lane    global route  -11.1     -79.1       +9.0    0         --     --          ``clock_plan.rst``, trial, clock plan state A, 76.3 ps clock-path slew on global-route wires
70     pyr_lane    ECO           -24.6     -24.6       +4.7    0         0      3,759       ``clock_plan.rst``, trial, 71.6 ps clock-path slew, sign-off FAIL (slack at rd_rsp_data[205])
70     pyr_gather  global route  +10.5     0           +7.9    0         --     --          ``clock_plan.rst``, trial, state B, 69.9 ps clock-path slew on global-route wires
70     pyr_top     global route  +10.2     0           +10.1   0         --     --          ``clock_plan.rst``, trial on release 1.0's partitions, state C, 59.3 ps clock-path slew on global-route wires
70     pyr_top     ECO           +9.0      0           +3.1    0         0      --          ``clock_plan.rst``, trial on release 1.0's partitions, state C routed, 76.5 ps clock-path slew, flat +5.2 / +0.5 ps
71     pyr_lane    global route  -5.6      -34.1       +9.7    0         --     --          ``release_candidate.rst``, make signoff on a clean clone of ef80699, 84.2 ps clock-path slew on global-route wires
71     pyr_lane    ECO           +3.8      0           +3.9    0         0      3,765       ``release_candidate.rst``, 72.2 ps clock-path slew, signed off from the clone, PASS
71     pyr_gather  global route  -15.8     -46.5       +2.7    0         --     --          ``release_candidate.rst``, 96.5 ps clock-path slew on global-route wires, 4,511 hold buffers at the tree
71     pyr_gather  route         --        --          --      0         1,840  --          ``release_candidate.rst``, 12 passes in 2 h 18 min, stopped, top not built
72     pyr_lane    global route  -5.6      -34.1       +9.7    0         --     --          ``release_candidate2.rst``, make signoff on a clean clone of aaa1506
72     pyr_lane    ECO           +3.8      0           +3.9    0         0      --          ``release_candidate2.rst``, 72.2 ps clock-path slew, PASS
72     pyr_gather  global route  +10.5     0           +7.9    0         --     --          ``release_candidate2.rst``, uniform hold budget
72     pyr_gather  ECO           +8.9      0           +2.5    0         0      --          ``release_candidate2.rst``, FAIL (clocks 64.3 ps at the typical corner, electrical 327 ps)
72     pyr_top     global route  +11.1     0           +10.0   0         --     --          ``release_candidate2.rst``, restarted on 720665f, budget views, 94.6 ps on global-route wires
72     pyr_top     ECO           +10.4     0           +0.3    0         0      --          ``release_candidate2.rst``, 84.3 ps clock-path slew, FAIL (levels), open (ir, tool)
73     pyr_top     ECO           +7.4      0           +6.3    0         0      --          ``release_candidate2.rst``, trial on release 1.0's partitions, hold budget views, four late budgets missed
74     pyr_top     global route  +9.8      0           +10.1   0         --     --          ``release_candidate2.rst``, trial, hold and setup budget views
74     pyr_top     ECO           +13.0     0           +7.0    0         0      --          ``release_candidate2.rst``, trial, flat timing and budgets not run
75     pyr_gather  ECO           --        --          --      0         0      --          ``release_candidate2.rst``, run 72's gather with the typical-corner dummy-load step, clocks PASS (58.2 ps)
76     pyr_gather  ECO           +6.0      0           +2.5    0         0      --          ``release_candidate2.rst``, as 75 with the slew buffer kept, electrical PASS
77     pyr_top     global route  --        --          --      0         --     --          ``release_candidate2.rst``, trial on run 72's placement, repeaters on split branches, 97.7 ps, 46 pins
78     pyr_top     global route  --        --          --      0         --     --          ``release_candidate2.rst``, trial, group buffers pulled in, 88.7 ps, 1 pin
79     pyr_top     global route  +10.1     0           +10.1   0         --     --          ``release_candidate2.rst``, trial, and nothing hung across a partition, 56.5 ps
79     pyr_top     ECO           +6.6      0           +0.9    0         0      --          ``release_candidate2.rst``, trial routed on run 72's partitions, 53.9 ps clock-path slew, flat +0.5 / +2.5 ps, budgets met
80     pyr_lane    ECO           +1.9      0           +5.0    0         0      --          ``release_candidate2.rst``, make signoff on a clean clone of 620f891, PASS from the clone
80     pyr_gather  ECO           +6.0      0           +2.5    0         0      --          ``release_candidate2.rst``, every group but record passed from the clone
80     pyr_top     ECO           -3.3      -3.3        +4.0    0         0      --          ``release_candidate2.rst``, an HB1xp67 slew buffer kept by the ECO, stopped
81     pyr_top     ECO           +6.8      0           +3.7    0         0      --          ``release_candidate2.rst``, trial, nearest steps at global route, flat +0.6 / +2.1 ps, lane_req_y budget -19.3 ps, not taken
82     pyr_top     ECO           --        --          --      --        --     --          ``sustained_workload.rst``, make signoff continued on c0abece, ended with the session, no figures
83     pyr_lane    ECO           +1.9      0           +5.0    0         0      --          ``sustained_workload.rst``, make signoff on a clean clone, workload at 700 cycles a tile, PASS, 75.41 mW
83     pyr_gather  ECO           +6.0      0           +2.5    0         0      --          ``sustained_workload.rst``, PASS, 18.14 mW, warp0_req_x budget -10.3 ps in the flat run
83     pyr_top     ECO           +6.9      0           +7.0    0         0      --          ``sustained_workload.rst``, OPEN (ir, tool), 328.7 mW, flat setup -12.6 ps at tile_data[78]
84     pyr_top     global route  +9.7      0           +10.0   0         --     --          ``flat_timing.rst``, trial on run 83's tree, nearest step, output floors, 60 hold cells
84     pyr_top     ECO           +5.1      0           +6.8    0         0      --          ``flat_timing.rst``, trial, OPEN (ir, tool), flat -2.3 ps at lane 0's pix_ready, budgets met
85     pyr_top     global route  +3.9      0           +10.0   0         --     --          ``flat_timing.rst``, trial, flow margins from placement, 615 hold cells, route stopped at 63
86     pyr_top     global route  +10.3     0           +10.0   0         --     --          ``flat_timing.rst``, margins from the tree stage, tree as run 83, 60 hold cells
86     pyr_lane    ECO           +1.9      0           +5.0    0         0      --          ``flat_timing.rst``, make signoff on a clean clone of 05b80ab, PASS, run 83's lane
86     pyr_gather  ECO           +6.0      0           +2.5    0         0      --          ``flat_timing.rst``, PASS, run 83's gather
86     pyr_top     ECO           +10.9     0           +8.1    0         0      --          ``flat_timing.rst``, OPEN (ir, tool), 328.7 mW, flat timing met
=====  ==========  ============  ========  ==========  ======  ========  =====  ==========  =========================================

The area column is the synthesized cell area of the run's netlist where it was
recorded. ``--`` marks a figure that the stage does not produce yet, or that
was not kept for that run.

The layout pictures ``pyr_lane_route.png``, ``pyr_gather_route.png`` and
``pyr_top_route.png`` are the final stage's own pictures (``build/<level>/reports/final.png``, written
by ``save_image``), reduced with ImageMagick (``convert -resize 800x -colors
64``, ``-resize x800`` for the gather), the lane's and the gather's from run 83 and the top's from run 86.

``pyr_top_die.png`` is ``flow/scripts/picture.py`` run on run 86's final GDS
(``build/pyr_top/8_final.gds``; the signal layers M2 to M4 and the instances'
frames, without the power grid and fill), reduced the same way (``convert
-resize 800x -colors 64``).
