Closure round after run 47
==========================

Runs 48 to 51 rebuilt every level once more, each change for a cause read in
the reports of runs 44, 45 and 47. Timing is at the slow corner unless named.

The lane's rows under the macro row
-----------------------------------

Run 44's lane dropped 0.546% on VDD (3.82 mV against the 0.5% share) at
``clkbal6616`` in the core's second row, at (9.342, 0.81) um, under the
register files' column:

.. code-block:: text

   Instance,Terminal,Layer,X location,Y location,Voltage
   clkbal6616,VDD,M1,9.3420,0.8100,0.696181
   _22886_,VDD,M1,9.9360,0.8100,0.696500
   u_lb0.u_macro,VDD,M1,10.5460,10.7040,0.697524

The macros stand on the first row whose pins fall on M4 tracks, 2.16 um up,
and the rows from the core's edge to there sat under neither the core's M5
straps, which give way to the register files' own straps over that column,
nor the register files' straps, which end at the macro. The row halo below a
macro now reaches the core's edge (1.62 um in place of 1.35), which clears the
two rows under the whole macro row. In run 48 sign-off's IR drop check passes
(the pending row for it failed as stale: "nothing fails under the pending row
pyr_lane:ir").

The lane's sign-off run 48 misses setup by 4.5 ps on 4 of 9,927 endpoints, in
func and bist:

.. code-block:: text

   fail setup/func/SS: -0.004466 ns (at least 0), pix_first to stat_state[0]$_SDFFE_PP0P_/D; 4 of 9927 endpoints miss, by 0.01034 ns in all

The capture register sits 33 ps ahead of the reference register on the
extracted tree (clock at 273.1 ps against 306.6 ps), behind 190 ps of logic
after the 622 ps input budget and two hold buffers on ``pix_first``, which its
hold to ``u_control.accepted_first`` (+7.3 ps at the fast corner) needs. At
global route the flow had these status registers 35 ps late and moved them to
a leaf near its mean (``grt_balance.txt``); the extracted tree put them early.
Run 44 met setup by 1.0 ps on the same netlist with the old rows.

The ECO stage first stopped in this run: its setup repair named a move
sequence that the resizer did not know (``Invalid move type: swap_pins``).
Mended, it resized two cells and added one hold buffer for a -4.0 ps slack;
those three changes cost a scan-enable pin its access point (DRT-1231), and
the reroute of that cell's nets ended with 46 spacing misses after 64 passes
and -32.8 ps of setup. The stage now repairs only a slack that the swaps leave
negative, and sizes without buffers. On run 48's route it then changed
nothing (the one swap was taken back for hold), which left the -4.0 ps that
sign-off read as -4.5 ps.

The split leaves
----------------

Run 45's gather missed setup by 22.7 ps on ``step_y[20]``, captured on
``clksplit4598``, a twin buffer that the leaf split had placed at its half's
centre, 72 um from its tree net, with 98.5 ps of delay where its neighbours
took 66 ps; the same twins gave 205.5 ps of clock-path slew at 31 pins. On the
top's run 47 the twins stood 50 to 125 um from their tree nets, and the tile
registers sat on them. A twin now stands beside the leaf's buffer, on the wire
that its tree net already has, and only the registers are divided.

In run 49 the gather read +10.6 ps setup and +9.1 ps hold at global route,
+3.3 ps and +4.7 ps on the routed wires (run 45: -30.4 ps), and +5.4 ps and
+4.2 ps after its ECO, which swapped one cell and buffered one net for slew;
the reroute of those began with 167 violations and took 17 passes and over an
hour at four threads to reach none. Its sign-off run 49 meets setup (+5.4 ps)
and hold (+4.2 ps) and fails only the clock pins' slew at the typical corner:

.. code-block:: text

   fail slew/func/TT: 93.177 ps (at most 60), u_response0.u_int.step_y[17]$_DFF_P_/CLK; 7 of 4190 pins over

That leaf is the twin ``clksplit4625``, which now stands beside its leaf's
buffer at (7.5, 79.9) um and drives three registers up to 97.6 um away. Placed
at their half's centre, the twins had the long wire at their input instead; a
twin part way between its leaf's buffer and its half's centre is the next
change.

The top's tree
--------------

Run 47's top missed hold by 37.8 ps on 365 endpoints once routed, where global
route had read +4.9 ps. The flow's extraction of the routed database shows
why (the tile bit 78, fast corner):

.. code-block:: text

   global route:  85.74  310.67 ^ clkbuf_1_1_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
   routed:       118.29  340.70 ^ clkbuf_1_1_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)

The tree builder rooted the top's one tree west of the gather, at (168.7,
97.5) um, and its first branch east ran to (208.2, 97.5) um. The gather blocks
M1 to M6 and M7 runs north-south, so the guide of that net went down the west
channel, along the south band on M6 and up the east channel on M7, about
190 um for a 40 um span (50 fF on the extracted net); its delay at the fast
corner grew by 33 ps from the global-route estimate to the extraction, and
the registers behind it, the tile registers among them, came 89 ps after the
reference register. The tree stage had already put 1,192 hold buffers and
global route 995 more on such skews.

The plan carries the clock on a trunk in the channels to the partitions' pins
and the top's registers alike. The top's own registers now hang on a tree for
each side of the gather, built by the tree builder from a root buffer at that
side's tap of the trunk (``-clk_nets`` with the two side nets and the nets
behind the eight bus-station clock gates), so no branch crosses the gather.
The band cells above and below the gather belong to the west side, since the
tile registers straddle the die's axis and the two registers of one tile bit
came on different trees. The later side's registers set the delay that the
earlier side waits at its tap; partitions that arrive early wait at their own
pins, and the top's side roots wait when the partitions arrive late, at the
tree stage and again on global-route wires.

Three trials on run 47's placement (run 50):

============================================  ==========  ==========  ============  ============
Trial                                         tree setup  hold cells  global route  hold cells
                                                          (tree)      setup, hold   (global route)
============================================  ==========  ==========  ============  ============
run 47, one tree                              -56.3 ps    1,192       -16.6, +4.9   995
side roots in the north band, split at axis   +0.3 ps     1,028       -175, -13.4   17, congested
side roots at the taps, split at axis         -30.3 ps    1,699       --            --
side roots at the taps, west owns the bands   +15.4 ps    1,341       +10.3, +10.0  40
============================================  ==========  ==========  ============  ============

With the roots in the north band, the east root's wire took 146 ps and the
tile inputs' two registers of a bit sat on different sides: hold repair put
eight hold cells on a tile input and setup fell to -175 ps, and the incremental
route after repair stopped on GRT-0232 at the south band by the tile pins. The
second trial's figures are void: the wire repair had put a buffer between the
port buffer and both side roots, so moving "the port buffer's loads" to the
taps hung both sides on the west tap; side roots are now found by name and the
wire buffers go with the wire. In the last trial the global-route stage found
hold at +3.8 ps before repair, put the partitions' pins within 5 ps of the
top's register mean with four delay buffers, and the registers of every level
averaged 535 ps after the clock pin (run 47: 587 ps):

.. code-block:: text

   after the trunk's correction
   clk_core registers 2842 mean 534.9
   g_lane\[0\].u_lane/clk_core at 206.7, registers at 532.1, -2.9 from the top's mean
   g_lane\[1\].u_lane/clk_core at 204.5, registers at 530.0, -5.0 from the top's mean
   u_gather/clk_core at 256.6, registers at 536.5, +1.5 from the top's mean

Run 51 rebuilt the top on the views of runs 48 and 49. The tree stage read
+6.0 ps setup and +8.8 ps hold after putting 1,114 hold cells in (run 47:
-56.3 ps with 1,192), and the lanes' pins came within 2 ps of one another:

.. code-block:: text

   clk_core west side: registers 2023 mean 476.6
   clk_core east side: registers 846 mean 456.8
   clk_core east side waits 1 buffers
   g_lane\[0\].u_lane/clk_core at 204.2
   g_lane\[1\].u_lane/clk_core at 203.1
   u_gather/clk_core at 228.6

At global route the trunk's correction put the partitions' registers 2 to
13 ps ahead of the top's mean (511.3 ps), and the port-register balancing moved
54 tile registers that the wires had left 17 to 46 ps early to leaves near the
mean. Hold before repair read -64.6 ps on 846 endpoints, the worst at the scan
input of one of the moved registers, whose scan neighbour stayed on an early
leaf, and the repair added about 1,500 hold cells (2,628 in the database after
global route; which paths took them was not counted). Global route ended at -17.0 ps setup, on tile inputs behind the
tree stage's hold cells, and +3.0 ps hold, with no overflow. In the trial on
run 47's placement the same balancing moved 11 registers and repair needed 40
hold cells; balancing a register that is held on one side only should leave
an early input register early, which the global-route stage does not yet do.

Detailed routing of run 51 began with 9,147 violations and had 33 left after
33 passes, in 110 minutes at eight threads, when the round ended; it was
stopped there. It was started again from the same global-route database in
the next round and went the same way pass by pass (the router repeats itself
at a fixed thread count): 33 violations after 33 passes, 11 after 41, 8 after
45, by then on the router's "stubborn tiles" passes of about 20 minutes each,
and still 8 after 48 passes in 2 h 50 min, when it was stopped so that its
eight threads could serve the ECO runs below. So the top again has no final
database or sign-off run, and ``signoff/pending`` and
the README keep run 38's top figures. The router's report of where the last
violations lie is written only when it ends, so where they are is not known.

Hold repair on global-route wires only (run 52, trial)
-------------------------------------------------------

The tile input of run 51's worst setup path carries five ``HB2xp67`` cells,
four of them from the tree stage (about 290 ps at the slow corner). On the
tree stage's placement estimate its register read 60 ps after the reference
register at the fast corner, behind a leaf whose input wire is 65.6 um long
(``clksplit3779``, 82.9 ps for that stage at the fast corner). Run 52, a trial
in a scratch checkout on run 51's placement, left hold to the global-route
stage (the tree stage's ``repair_timing -hold`` skipped). The tree stage then
read +19.7 ps setup and -78.3 ps hold; at global route hold repair put 2,248
hold cells in (run 51: 2,619 in all), 532 of them on the response stations'
data inputs from the lanes, stopped with ``RSZ-0064 Unable to repair all hold
checks within margin`` at -30.5 ps, and the stage ended at -16.2 ps setup and
-26.7 ps hold. It is worse than run 51 on hold at the same setup, so the
change was not kept.

The gather's twins halfway (run 53, trial)
-------------------------------------------

Run 53, a trial in a scratch checkout on run 49's placement, put each split
twin halfway between its leaf's buffer and the centre of the registers it
takes (``cts_twin_pull 0.5``; the option is in ``cts.tcl`` and no level sets
it yet, so runs 48, 49 and 51 are unchanged: the gather's tree stage at 0 gave
the same database byte for byte). The register clock pins at the typical
corner, from ``checks/stage_clock_pins.tcl``:

================================  =================  =================
Estimate                          Run 49 (beside)    Run 53 (halfway)
================================  =================  =================
tree stage, placement wires       8 over 60 ps,      none over 60 ps,
                                  worst 76.9 ps      worst 55.0 ps
global route, routed again        11 over 60 ps,     none over 60 ps,
                                  worst 75.3 ps      worst 53.3 ps
================================  =================  =================

The tree stage read +14.6 ps setup and +9.9 ps hold (run 49: +10.0 and +9.6)
and global route -7.6 ps setup on one endpoint and +9.3 ps hold (run 49:
+10.6 and +9.1); the endpoint is ``u_response0.u_gy.near_y[19]``, a carry
chain of 16 ``MAJx2`` cells behind two hold buffers, captured behind the twin
``clksplit4627`` (76.0 ps for that stage). A gather rebuilt this way (route
and ECO about three hours at four threads) and a top rebuilt on it did not fit
in this round, so the gather stays at run 49.

Which global-route estimate to believe
--------------------------------------

Global-route parasitics can be had two ways in a session: from the router's
own routes (``global_route``, then ``estimate_parasitics -global_routing``)
or from a guide file read back (``read_guides``). For the lane of run 48 the
three were compared endpoint by endpoint on the same netlist (its global-route
database), against the flow's own extraction of the routed database (the ECO stage's
``7_eco_before.spef``), on the endpoints within 100 ps of failing
(``checks/grt_estimates.tcl`` with ``ESTIMATE`` set to ``routes``, ``guides``
and ``extracted``, then ``checks/grt_estimates.py``; it stops on an unparsed
line, as a one-line bad file showed):

========================  ===========  ==========  =======================================
Parasitics                Worst setup  Worst hold  Setup slack less the extracted one
                                                   (median, 5% to 95%)
========================  ===========  ==========  =======================================
router's own routes       -10.5 ps     +5.5 ps     +9.2 ps (-30.4 to +19.3)
guides read back          -19.6 ps     -18.6 ps    +40.4 ps (-17.8 to +85.0)
extracted, routed         -0.6 ps      +5.9 ps     --
========================  ===========  ==========  =======================================

The router's own routes follow the extraction far more closely (hold: median
+1.2 ps, against +1.0 ps with a 5% tail of -25.5 ps from the guides), so the
flow's stages keep them, and the guide-based figures of run 51's top (-42.1 ps
setup, -32.1 ps hold) were not used to judge it. A second ``global_route`` in
one session (the balancing step's and the top's trunk correction's) warns
``EST-0026 Missing route to pin`` on over a thousand pins, at every level; on
the lane its estimate differed from the first route's by 0.5 ps of setup and
0.2 ps of hold, so it was left as it is and noted here.

The ECO stage's parasitics (runs 54 to 56)
------------------------------------------

The ECO stage extracts the routed database, chooses flavour swaps for setup
on that extraction, takes back a swap that breaks hold, and hands the swaps to
a second session, which sizes, repairs hold and routes the changed nets again.
The take-back and the second session both read a second extraction, made in
the first session after the resizer had run with the incremental router
listening, and that extraction was wrong: on run 48's lane it read the worst
setup at +2.7 ps with the one swap taken back, that is on the netlist of the
extraction before the stage, which read -4.0 ps, as did the one after it; on
run 47's top it read +6.0 ps against -61.4 ps before. It reads as if the
swapped cells' nets had lost their wires. A swap changes only a cell's implant
layer and moves no wire, so the stage now reads the extraction before the
swaps in both places (``eco.tcl``, ``eco_apply.tcl``). Runs 54 to 56 are the
ECO stage again on the routed databases of runs 48 and 49, in scratch
checkouts; nothing before the ECO stage was run again.

Run 54, the lane: its one swap, ``hold7907`` (the first of ``pix_first``'s two
hold buffers) from ``BUFx2_ASAP7_75t_R`` to ``_SL``, is now kept, and the
flow's extraction after the stage read +7.3 ps setup and +0.2 ps hold (run 48:
-4.0 ps and +5.9 ps). Sign-off read setup +6.9 ps and hold -0.16 ps at the slow
corner on that one endpoint, ``pix_first`` to ``u_control.accepted_first``, in
all three modes: OPEN on slack alone, 27 checks passed.

A floor of 2 ps under which the second session repairs a slack put one hold
buffer on ``accepted_first``; its reroute began with 48 violations and had 46
after two passes, the way run 48's first ECO reroute ended with 46 spacing
misses after 64 passes, and it was stopped. Why a reroute of a few nets in the
lane leaves about 46 spacing misses was not found, and that floor was not
kept. Instead the take-back now steps a swapped cell back one flavour at a
time (SL, then L, then its own), and it acts while the worst hold is under
1 ps, since sign-off read ``accepted_first`` 0.4 ps lower than the flow.

Run 56, the lane with both: ``hold7907`` went to ``BUFx2_ASAP7_75t_L``, the
flow read +3.1 ps setup and +4.2 ps hold after the stage, no cell was added
and nothing was routed again. Sign-off read +2.7 ps setup and +3.8 ps hold and gave
``SIGNOFF PASS pyr_lane: 28 passed`` once the pending row of the lane's slack
was taken out (with the row in place, its ``pending/*`` item failed, since
nothing failed under it). The lane's own clock-path slew (108.4 ps at the lower
register file) is not a sign-off check and stays listed; no clock cell
changed.

Run 55, the gather, in a scratch checkout: on the extraction before the swaps
the stage made the same swap as run 49 (``input3308`` to ``_SL``) and read +5.5 ps setup and
+4.7 ps hold, above the 1 ps floor, so nothing was taken back; the wire repair
added the same two buffers on one net, and the reroute went pass for pass as
run 49's (167, 119, 121, 41, 30, 30, 3, 3, 2, 2, 2, 1, 1, 1, 1, 0 violations).
Its ECO, final and view databases, GDS and LEF came out byte for byte those of
run 49 (same SHA-256 sums), so run 49's sign-off stands. Run 55 used the stage
before the take-back's floor and flavour steps were added; with the gather's
+4.7 ps hold above the 1 ps floor the take-back does not act, so the stage as
committed takes the same path.

The top on the final partitions (runs 57 and 58)
------------------------------------------------

Run 57 rebuilt the top on lane run 56 and gather run 49 with one change: the
trunk correction at global route moves the partitions' pins by whole buffer
steps only. In run 51 the rounded step had turned the lanes from 15 to 17 ps
late (against the top's register mean) to 6 to 13 ps early, and the
hold repair that followed put about 1,500 cells on the lanes' response data.
The tree stage read run 51's figures (+6.0 ps setup, +8.8 ps hold); global route read
-19.8 ps setup and +9.4 ps hold with 2,148 hold cells, 1,022 of them from global
route, and about 900 of them still in the east channel (x = 210 to 220 um).

The cause was read from the clock arrivals at the four response stations on
run 57's global-route wires (the station registers behind each lane's
``u_response_station`` clock gate, and each lane's registers at its pin's
arrival plus the latency of its view, 182.7 ps fast and 296.7 ps slow):

.. code-block:: text

   corner  lane  pin arrival  station registers (min, mean, max)
   fast    0     111.1        260.5 262.3 263.8
   fast    1     109.8        317.0 319.9 321.3
   fast    2     111.1        266.2 268.6 269.8
   fast    3     109.8        324.5 326.3 327.4
   slow    0     183.6        430.5 433.1 435.1
   slow    1     179.6        478.2 482.5 484.2
   slow    2     183.6        433.2 436.8 438.1
   slow    3     179.8        498.1 501.1 502.3

The east stations were clocked 50 to 65 ps after the west ones, after their
lanes' own registers (292.5 ps fast), so every bit of their response data took
a hold cell. The tree stage's gate balancing had hung the east stations'
clock gates, through their balancing buffers ``clkbal3764`` and ``clkbal3766``, on
a net of the west side's tree: it priced a candidate net by its straight
distance, 0.2 ps a micron, and the route to it crosses the gather (70.8 ps for
that one stage at the fast corner). ``flow/pyr_top/cts_after.tcl`` now hangs
each gate's balancing buffer on a net of the gate's own side, the one with the
nearest arrival (three buffers moved). The top also sets ``cts_twin_pull 0.5``,
as planned for the gather; a trial without it on the same placement read
+8.0 ps setup at the tree stage and -4.3 ps setup and +9.6 ps hold at global
route with 118 hold buffers there, so its effect on the top is under 1 ps.

Run 58, with both, on run 57's placement:

==========================  ===============  ================  ==================
Figure                      Run 51           Run 57            Run 58
==========================  ===============  ================  ==================
tree stage setup, hold      +6.0, +8.8 ps    +6.0, +8.8 ps     -0.7, +9.9 ps
global route setup, hold    -17.0, +3.0 ps   -19.8, +9.4 ps    -3.6, +10.0 ps
hold cells after global     2,628            2,148             1,262 (117 from
route                                                          global route)
cells after global route    --               17,951            17,058
detailed route              8 violations     --                1 violation after
                            after 48 passes,                   64 passes, 38 min
                            2 h 50 min,                        at eight threads
                            stopped
==========================  ===============  ================  ==================

The route left one M3 spacing miss between ``tree3159`` (a repair buffer's
net) and VSS at (168.91, 131.24) um from its 32nd pass on. The ECO stage now
routes again the signal nets named in the route stage's violation report
(read before nets that share a cell's name are renamed); its reroute went from
12 violations to none in one pass. On the flow's extraction of the routed
database the top read -43.1 ps setup and -2.2 ps hold. The worst path is the
core reset of the top's own logic: one register, which Yosys named
``g_lane[0].u_bist.rst_n``, drives the synchronous resets of all four BIST
controllers and pixel feeds across the die through seventeen buffers (870 ps at
the slow corner). The ECO swapped 43 cells and added one hold buffer and read
+5.5 ps setup and +5.0 ps hold.

Sign-off run 58 (``signoff run signoff/pyr_top.toml -j 8 --record``, 834 s to
build and 1,940 s in all): setup +2.07 ps and hold +5.03 ps, routing, LVS,
electrical and every timing check but the port registers' skew met. It fails
on:

- ``clocks``: 12 (typical) and 16 (fast) of 194 port registers more than
  44.4 ps from the mean, worst ``u_splitter.slot_data[0][46]`` at 45.8 ps and
  47.6 ps; the slow corner and the clock pins' slew pass.
- ``ir``: 4.17% on VDD at ``g_lane[3].u_lane`` (297.513, 51.117) and 3.79% on
  VSS at ``g_lane[0].u_lane``, against 2.5%. Both points are the lanes'
  centres. Sign-off counts each lane as one instance of 73.24 mW, and its
  current file shows 2.5 to 3.6 mA on each M6 segment that runs into
  x = 297.513 um from the straps on either side, as if the lane's whole
  current were drawn on its centre line, where the lane spreads it over its
  own rails. The worst standard cell of the top reads 0.684 V
  (2.3%, in the south band at (302.97, 5.13) um), beside that lane. Run 38 fed
  the grid over every M9 strap and passed; the bump points came later.
- ``drc``: 14 markers of ``M4.W.3`` (an M4 shape whose vertical width is an
  even multiple of the minimum) at (368.53, 164.18) um and nearby, in the
  sampled windows of lane 1. They are the M4 plates, 0.216 x 0.096 um, of the
  lane's ``via4_5_216_96_2_1_250_58``, which joins the register files' M4 rails
  to their own M5 straps (the lane's ``pdn_macro_straps``); 0.096 um is four
  times the minimum. The lane's own sign-off (run 56) sampled other windows and
  passed, so the defect is the lane's, in every copy.
- ``levels``: the gather's run 49 is OPEN.

The project's checks on these final netlists and sign-off's parasitics:
flat timing met hold everywhere (+4.2 ps fast) and missed setup by 6.9 ps on
14 endpoints at the slow corner, all ``tile_data`` inputs into
``u_splitter.slot_data`` behind the tree stage's hold cells; the lanes' registers
averaged 476.3 to 477.7 ps at the slow corner (292.6 to 294.3 ps fast), the
gather's 479.2 ps and the top's 468.1 ps, so R9's equal lane latencies hold on
extracted wires. The scan flush passed on every chain (the top's own chains
709 or 710 flops) and the BIST run gave the same cycles as on run 38's
netlists (``runs/bist.rst``, ``runs/scan.rst``).
The project's clock-path check (80 ps in the SDC) reads 178.9 ps on the top, at
the input of ``clkbuf_leaf_17_clkside3752_regs`` at (201.4, 2.7) um, on a net
that one ``BUFx12`` at (162.6, 73.2) um drives to 25 leaves and twins across the
south band (58 pins over at the slow corner; run 38: 147.7 ps). The tile input
registers of the port-skew misses hang on that net's leaves, 25 to 38 um from
their twin ``clksplit3795``, so wire is a larger share of their clock path;
wire delay shrinks less than cell delay from the slow to the fast corner, the
likely cause of their lateness at the typical and fast corners (not tested).

Tree buffers at their loads' centre (run 59, trial)
---------------------------------------------------

The top's clock-path slew of run 58 sits on nets that the tree builder drives
from the west channel into the bands (in the tree stage's database three tree
nets of the west side have their driver 67 to 86 um from the centre of their
loads). Run 59, a trial in a scratch checkout on run 58's placement, moved
each ``clkbuf_*`` buffer that stood more than 40 um from the centre of its
loads to that centre in ``cts_after.tcl`` (seven buffers). The tree stage read
+18.9 ps setup and +10.0 ps hold with 919 hold buffers (run 58: -0.7 ps,
1,144), and on the global-route database the project's clock-path check, on
placement estimates, read 106.6 ps at worst with 20 pins over 80 ps (run 58's
database the same way: 177.3 ps, 62 pins). Global route read -52.9 ps setup on
one endpoint and +5.0 ps hold with 1,086 hold cells: ``tile_data[35]`` into
``u_splitter.slot_data[1][35]`` now passes five ``HB2xp67`` cells (353 ps at
the slow corner), since its register, behind the moved
``clkbuf_2_1_0_clkside3752_regs`` and the twin ``clksplit3795``, is clocked
11 ps later than in run 58 at the slow corner. The change was not kept; the
tile input registers need a clock that is early at every corner, not only a
shorter wire.

The gather with its twins halfway (run 60)
------------------------------------------

Run 60 rebuilt the gather from its placement of run 49 with ``cts_twin_pull
0.5`` in ``flow/pyr_gather/backend.tcl``, as trial run 53 had judged at global
route (the tree stage and global route gave run 53's figures again: +14.6 ps
and -7.6 ps setup). The detailed route took 2 h 36 min at four threads (most
passes ran on one core) and ended clean; the ECO stage swapped four cells,
changed no other cell and routed nothing again, and read +5.2 ps setup and
+3.3 ps hold. Sign-off gave ``SIGNOFF PASS pyr_gather: 27 passed`` (+5.24 ps
setup, +3.26 ps hold, clocks 15 of 15, DRC and LVS clean) once its pending row
for the clock pins was taken out. The project's clock-path check now reads
156.8 ps at the input of the twin ``clksplit4643`` (18 pins over 80 ps at the
slow corner), since a twin halfway to its registers takes a long input wire
from its leaf's net (run 49: 98.8 ps, 5 pins). The run was made in a scratch
checkout and its build copied into the main build, whose stamps it matches.

The top of run 58 was built on the gather of run 49; BIST, scan, flat timing
and the budgets of this round rest on that gather.

The top on the gather of run 60 (run 61)
----------------------------------------

Run 61 rebuilt the top from its floorplan on the lane of run 56 and the gather
of run 60, with the flow of run 58 (commit f8c5b99). The tree stage read
-13.1 ps setup and +9.8 ps hold with 1,370 hold buffers; global route read
+6.9 ps setup and +10.1 ps hold with 1,377 hold cells, 74 of them from global
route, and put the lanes' registers 11.4 to 14.1 ps and the gather's 19.4 ps
after the top's register mean. The detailed route ended after 64 passes in
51 minutes at eight threads with four violations, all on ``tree3162``, one of
them against VSS. On the flow's extraction the top read -40.3 ps setup and
+2.3 ps hold before the ECO stage; its swaps (nine, six of them kept to their
footprint) estimated -17.3 ps, its sizing nine cells and two slew buffers
+6.9 ps, and its reroute of the changed nets and ``tree3162`` began at 8,618
violations. The reroute ran in the next round. Its first detailed route had stopped
at once on ``DRT-1231`` (the scan-enable pin of
``g_lane[2].u_bist.u_up_sequencer.index[2]``, a cell that the stage had not
changed, without an access point), and the stage then routed that cell's nets
again and started the router anew. That route began at 8,618 violations, as a
route from nothing does (the route stage: 8,408), sank to 122 after 26 passes
and ended after 64 passes with 117: 76 shorts, 26 end-of-line keep-outs, 9
spacing and 6 other misses, most along the north band at y = 188.9 to
190.9 um between ``net5984``, ``net5773`` and ``net5354``. ``net5984`` was new:
the stage's slew repair had put an ``HB1xp67`` delay cell 35 um along a 232 um
net (from ``wire5771`` at (162.6, 99.1) um to ``wire5770`` at (21.4, 190.1)
um), so that a second net of 175 um ran along the north band, and the
legalizer had moved that cell 56 um. ``net5354`` is the net of
``wire5354``, which the setup repair sized up in the band's top row. On the
flow's extraction the top read -12.9 ps setup and +0.2 ps hold after the
stage. Run 61 was not signed off. Its ECO and final stages wrote over run 58's
databases, which are gone; run 58's figures stay in this record.

The lane's M4 via plates (run 62)
---------------------------------

The top's sign-off of run 58 found 14 markers of ``M4.W.3`` in lane 1's
sampled windows. The M4-M5 vias that join the macros' M4 supply rails
(0.096 um tall in the kit's macro views) to the M5 straps took that height:
``via4_5_216_96_2_1_250_58`` has two rows of 0.216 x 0.024 um cuts, 0.034 um
apart, with 0.007 um of M4 enclosure, so its M4 plate is 0.096 um tall, four
times the M4 minimum, and the deck allows no M4 height that is an even
multiple of 24 nm. Since the kit's macro views have no layout, the plates are
the only M4 drawn there. ``flow/scripts/pdn.tcl`` (commit f47e9d1) now widens
the M4 enclosure of any M4-M5 via whose plate height is an even multiple of
the minimum by 12 nm at each side, to 0.120 um, and keeps both cuts; the
plates stay inside the macros' outlines, where no signal is routed. The
gather's and the top's grids hold no such via, and their power-grid databases
came out byte for byte the same.

Run 62 rebuilt the lane from its power grid in a scratch checkout of that
commit, at the pinned thread counts. Its placement, tree, global-route and
detailed-route logs equal run 56's line for line apart from run times; its
final netlist, LEF and slow, typical and fast views equal run 56's byte for
byte, so the top's stages that read them keep their stamps; its ECO stage
changed no cell. Only the GDS differs: its 308 M4 plates are 0.120 um tall,
and none of its merged M4 shapes has a height that is an even multiple of
24 nm (run 56's GDS: 308 of 0.096 um; counted with a KLayout script on each
GDS, which is a probe of the fix and no DRC check). Sign-off gave
``SIGNOFF PASS pyr_lane: 28 passed`` (+2.68 ps setup, +3.82 ps hold, run 56's
figures); its DRC, like run 56's, samples windows, and the top's sign-off
(whose windows found the markers) is the run that reads lane 1's plates again.
The build of run 62 was copied into the main build, whose stamps it matches.

The ECO stage's reroute (runs 63 and 64)
----------------------------------------

Three changes to ``flow/scripts/eco_apply.tcl`` (commit 42f5bf1) come from
run 61's ECO stage:

- A buffer that the slew repair inserts gives way to the strongest buffer of
  its driver's flavour (``BUFx12f``): the repair had chosen a delay cell for a
  232 um net, and its new net ran 175 um along the north band.
- A sized cell that the legalizer moves more than 2 um takes back its old size
  and place. In runs 63 and 64 no sized cell moved more than 1.5 um (the move
  of 56 um in run 61 was that delay cell's), so this rule did not act yet.
- The router's stop on ``DRT-1231`` is probed in a session of its own. In a
  scratch session, ``detailed_route`` on run 61's route database, unchanged,
  stopped on the same scan-enable pin (``pin_access`` alone passed there);
  with the blocked cell's five nets routed again before it, its first pass
  ended at 18 violations and its second at 4, where a second route in the
  session of a stopped one starts from nothing. The stage now writes a copy of
  its database, lets one pass of the router run on it in another session,
  takes back a changed cell beside any blocked pin or else routes the blocked
  cell's nets again, and repeats until the probe passes, before its own route.

Run 63, with the first two changes and the old way after the stop, began at
8,509 violations and stood at 119 after 50 passes, and was stopped. Run 64,
with all three, on run 61's route: the probe's first round named
``g_lane[2].u_bist.u_up_sequencer.index[2]``, its second passed (176 and 27
violations after its two passes), and the stage's route ended clean after nine
passes. The stage swapped nine cells' flavours, sized eleven cells (two of
them the drivers that took the slew buffers' place) and read -11.2 ps setup
and +2.5 ps hold on the flow's extraction afterwards (-40.3 ps and +2.3 ps
before it). The lane's and the gather's ECO stages gave their databases byte
for byte with the changed script. Commit c9b742b, which only moves the
stage's first legalization into the procedure that its later ones use, gave
all three levels' ECO databases byte for byte again, so the final stage of
run 64 was not run again.

Sign-off of run 64 (the top on lane 62 and gather 60)
------------------------------------------------------

Run 64's final stage streamed the top with run 62's lane GDS, and its
sign-off run gave ``SIGNOFF FAIL pyr_top: 25 passed; failed: drc, slack;
open: ir, clocks``:

- drc: no marker in the 152 windows sampled (the deck's ``M4.W.3`` markers of
  run 58 are gone); it failed only because its pending row had nothing left
  under it, and the row is removed.
- slack: setup -11.2 ps at the slow corner in func and bist on one endpoint,
  ``g_lane[0].u_bist.rst_n`` to ``g_lane[3].u_bist.l0_complete``: the top's
  core reset register ``rst_local_n`` (``rtl/top/pyr_top.sv``; the netlist
  names it after the net of lane 0's BIST controller, its D pin is
  ``rst_partition_n``) reaches every BIST controller across the die through
  14 repair buffers, 0.79 ns from its clock pin to the endpoint's gate; hold
  +1.1 ps. It now stands in
  ``signoff/pending`` as ``pyr_top:slack``.
- clocks: the port registers stand within 26.7 ps (typical) and 27.2 ps (fast)
  of the registers' mean, where run 58 read 45.8 and 47.6 ps (44.4 allowed);
  the clock pins' slew at the typical corner reads 65.2 ps against 60 on three
  ring registers (``status_copy[124]`` and two others) that the clk_ring leaf
  ``clkbuf_leaf_14_clk_ring`` at (162.6, 184.7) um drives up to 76 um west in
  the north band.
- ir: 4.17% and 3.79% at the lanes' centres, as in run 58 (``tool:`` row).
- routing, LVS, electrical, crossings, equivalence and the rest pass; the
  unit's workload power reads 318.1 mW.

What is left
------------

- The lane (run 62) and the gather (run 60) are signed off. The lane's lower
  register file's clock pins read 108.4 ps on the project's clock-path check
  (80 ps), since its balancing buffer stands 22.9 um away with no row left
  beside the macros of the south band; the gather's pulled twins read 156.8 ps
  at their inputs.
- The top (run 64) misses setup by 11.2 ps on its core reset: the top's own
  logic is held in reset by one register (``rst_local_n`` in
  ``rtl/top/pyr_top.sv``, named ``g_lane[0].u_bist.rst_n`` in the netlist),
  and it reaches every BIST controller across the die. The
  fix is a copy of that register for each lane's BIST controller and station,
  kept apart in synthesis, with the benches run again and a top rebuild from
  synthesis after it.
- The top's clock pins at the typical corner: three ring registers on a long
  clk_ring leaf in the north band (65.2 ps against 60).
- Sign-off's IR check draws each lane's current on the lane's centre line
  (``tool:`` item).

