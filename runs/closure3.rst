Top rebuild on its own core reset copies (runs 65 to 67)
========================================================

Runs 65 to 67 rebuilt the top from synthesis on the lane of run 62 and the
gather of run 60, for the three open items of the top that run 64 left: setup
at the core reset (``pyr_top:slack``), the clock pins of three ring registers
at the typical corner (``pyr_top:clocks``) and the scan input into lane 2 in
the flat run (``flat_timing``). Timing is at the slow corner unless named.

The core reset, one register for each lane (run 65)
---------------------------------------------------

Run 64 missed setup by 11.2 ps on one endpoint, from the register that held
the top's core logic in reset to ``g_lane[3].u_bist.l0_complete``:

.. code-block:: text

   Startpoint: g_lane[0].u_bist.rst_n$_DFF_P_
   Endpoint: g_lane[3].u_bist.l0_complete$_SDFF_PP0_
   slack (VIOLATED) -11.2

The netlist names that register after a net alias of lane 0's BIST
controller; its D is ``rst_partition_n``, so it is ``rst_local_n`` of
``rtl/top/pyr_top.sv``, which reset the splitter, the bridges, and the BIST
controllers and bus stations of all four lanes, and reached them across the
die through 14 repair buffers. The report is the reason for the RTL change
of commit 0515894: each lane's BIST controller and its two bus stations take
a register of their own, ``rst_lane_n[N]``, on the same ``rst_partition_n``
and the same edge, and ``rst_local_n`` keeps the splitter and the bridges.
The ``keep`` attribute holds the five registers apart, since synthesis merges
registers of one input: without it a small test module with five registers on
one input came out of Yosys with one of them (run by hand, not kept). The top's synthesis gives five
registers on ``rst_partition_n`` (``rst_local_n`` and
``g_lane[N].u_bist.rst_n``, each named after the BIST controller's reset net
that it drives). The behaviour does not change, since every copy changes on
the same edge as ``rst_local_n`` did; the top's bench, coverage and mutants
ran again on the new RTL (``signoff run signoff/pyr_top.toml --only
lock,design,bench,coverage,mutants``: 5 passed, the figures 668, 16 and 2,939
cycles as before).

At placement the copies stand among their loads: lane 2's at (166.4, 173.1)
um beside its BIST controller, whose registers the placer puts in the north of
the west channel with the command and status logic they exchange data with.

The same run moved two things in the tree stage of the top
(``flow/pyr_top/cts_after.tcl``):

- A leaf buffer that stands more than half the leaf span (20 um) from its
  registers' centre moves halfway to it. The split of a wide leaf keeps the
  buffer where it is with the half it keeps, so after several splits
  ``clkbuf_leaf_14_clk_ring`` stood 80.2 um east of its last three registers
  (``status_copy[124]``, ``[44]`` and ``[86]`` at x = 86 to 92 um), the three
  clock pins that read 65.2 ps at the typical corner in run 64. Five leaf
  buffers moved in run 65.
- Long signal wires get their buffers at the tree stage, on the placement's
  straight wires (``repair_design -max_wire_length 80``): 462 buffers in 322
  nets. At global route the repair buffers a long net along its route, and in
  run 64 it had strung five buffers on a 380 um loop round the gather for
  ``scan_in[21]``, a 107 um run down the west channel from its pin at (168.0,
  195.3) to lane 2's ``scan_in[5]`` at (161.2, 93.1): the buffers stood at
  (200.4, 191.4), (214.6, 129.3), (208.3, 58.1), (192.8, 2.7) and (165.6,
  50.8), and that path missed flat setup by 35.6 ps. In run 61 the legalizer
  after that repair had moved a cell 92.3 um; in run 65 it moved none more
  than 3.3 um.

Run 65's placement read -166.3 ps (``pix_data[8]`` behind lane 0's
``pix_ready``, after a legalizer move of 90.7 um; run 61 read +24.1 ps), the
tree stage +10.6 ps and global route -101.7 ps, on lane 2's ``scan_out[16]``:

.. code-block:: text

   526.19  736.95 v g_lane[2].u_lane/scan_out[0] (pyr_lane)
    38.96  775.91 v wire5751/Y (BUFx12f_ASAP7_75t_SL)
    91.62  867.53 v wire5749/Y (BUFx12f_ASAP7_75t_SL)
   172.79 1040.33 v wire4356/Y (BUFx12f_ASAP7_75t_SL)
    35.14 1075.47 v output2780/Y (BUFx6f_ASAP7_75t_SL)
          -101.75   slack (VIOLATED)

``wire4356`` is the tree stage's buffer, at (164.1, 146.6) um in the west
channel, 56 um above the lane's pin; the global route took the net from the
lane's pin down the channel to the south band, east to the other channel, up
it and back along the north band, and the repair put ``wire5751`` at (162.6,
39.2) and ``wire5749`` at (208.2, 79.4) on that route. The run was stopped
before detailed routing.

Why the first global route detours
----------------------------------

A global route of run 65's tree stage without the extra iterations
(``-congestion_iterations 0 -allow_congestion``, a session of its own) ended
6,001 gcells over, 4,438 of them on M2, nearly all over the gather's south
half, whose capacity is zero below M7, for top nets that cross it east to
west; and in the west channel between y = 120 and 140 um the vertical edges
were over, with lane 0's response station wires as their nets
(``g_lane[0].u_response_station.out_data[37]``, ``[44]``, ``[48]``, ...).
The station bits stood 7.9 um up or down the channel from their loads on
average (143 of lane 0's 266 over 5 um), although each lane pin faces its
gather pin at the same height. The flow's route takes 24 to 26 extra
iterations to reach no overflow, and the nets that it moves out of those
gcells include lane 2's test and status nets, which run north through that
part of the channel.

Trials on the same tree-stage database, each a global route in a session of
its own, counting the nets routed more than 20 um outside their pins' box:

==============================================  ==========  ================
Trial                                           Detoured    Overflow at end
==============================================  ==========  ================
the flow's settings (adjustment 0.1)            81          0
adjustment 0.05                                 56          0
adjustment 0.0                                  42          0
``-critical_nets_percentage 10``                81          0
``-critical_nets_percentage 30``                86          0
``-use_cugr``                                   48          2,267
the 81 rerouted incrementally after the route   81          0
==============================================  ==========  ================

No setting removes the detours, and each changes which nets take them. The
cause is in the placement, so the next run mends that.

Station bits at their pins (run 66)
-----------------------------------

``flow/scripts/place.tcl`` now holds, where a level sets
``hold_partition_registers``, each register that stands alone between two
partitions through repeaters (its scan output aside) on the free site nearest
the pin that drives it, through global placement, as it already held the port
registers (commit 222ba29). The top holds 1,112 of them, the 266 response and
12 request bits of each lane's stations. The lane's and the gather's
placements ran again on the changed script and came out byte for byte.

Lane 0's station bits now stand 1.0 um from their loads' height on average
(lane 2's 0.7 um). Placement read +76.7 ps, the tree stage +23.0 ps and global
route +11.0 ps setup and +10.1 ps hold with no overflow; 73 nets were still
routed more than 20 um outside their pins' box (``grt_detours.txt``, now a
report of the global-route stage), none of them on a path near its limit.

The project's clock-pin check on global-route wires at the typical corner
(``LEVEL=pyr_top CORNERS=typical STAGE=grt openroad -exit
checks/stage_clock_pins.tcl``) read 25 pins over 60 ps, 70.8 ps at worst, all
on one leaf, ``clkbuf_leaf_33_clkside3598_regs``: a BUFx12 with 31 tile and
pixel registers spread 21 by 12 um in the south band (33 um, under the 40 um
at which a leaf is split) and 55.9 ps at its input. The run was stopped before
detailed routing.

Leaves split at 30 um (run 67)
------------------------------

The top splits its leaves over 30 um of spread (``cts_leaf_span 30``, commit
fd43798): 54 leaves split. The tree stage read +19.3 ps and global route
+11.5 ps setup and +10.1 ps hold with no overflow and 72 nets outside their
box by more than 20 um. On global-route wires no clock pin is over 60 ps at
the typical corner (3,205 pins, 53.2 ps at worst, at
``u_ring_node.in_valid``). Detailed routing started from here.

Route, ECO and final stage (run 67)
-----------------------------------

Detailed routing began at 6,352 violations and ended clean after 10 passes,
in 17 minutes at eight threads. The ECO stage read -32.9 ps setup and -1.3 ps
hold on the flow's extraction of the route, swapped 12 cells' flavours (+9.6
ps and +5.7 ps), then sized 9 cells; the router's probe found two cells
without pin access (``u_splitter.slot_data[1][4]`` and
``u_ring_node.error[0]``), no changed cell moved more than 2 um, and the
reroute ended with no violation. The final stage read +9.6 ps setup and +5.7
ps hold with 43,404 instances, fill included.

Sign-off of run 67
------------------

``signoff run signoff/pyr_top.toml -j 12`` (about 25 minutes, most of it in
the DRC deck's 152 windows) passed every timing, clock, routing, DRC, LVS,
electrical, power and function check of the top:

.. code-block:: text

   PASS  slack  setup/func/SS: 0.009592 ns (at least 0), g_lane[0].u_lane/pix_ready to pix_data[11]$_DFFE_PP_/D
   PASS  slack  hold/func/FF: 0.005564 ns (at least 0), tile_data[74] to u_splitter.slot_data[0][74]$_DFFE_PN_/D
   PASS  clocks slew/func/TT: 46.159 ps (at most 60), u_ring_node.in_valid$_SDFF_PN0_/CLK; 0 of 3200 pins over
   PASS  clocks port_skew/func/FF/clk_core: 0.026643 ns (at most 0.044445), u_splitter.slot_data[1][67]$_DFFE_PN_/CLK at 0.31, mean 0.2834; 0 of 194 port registers over
   PASS  drc    3 of 3 items passed; the deck ran on 152 of the die's 760 windows
   OPEN  ir     drop/VDD: 4.1664 % (at most 2.5), 29.2 mV at g_lane[3].u_lane (297.513, 51.117)
   OPEN  ir     drop/VSS: 3.7844 % (at most 2.5), 26.5 mV at g_lane[0].u_lane (80.973, 144.747)

It failed on the pending rows ``pyr_top:slack`` and ``pyr_top:clocks``, under
which nothing failed any more, on ``record``, since the figures differ from
run 64's record (setup, cell area 2,143.5 um2 against 2,232.5, wire length
140,830 um against 182,430), and on ``levels``, since the partitions' reports
are older than the top's RTL, which their configurations read. The two rows
were taken out of ``signoff/pending``; the lane and the gather were signed off
again on the same builds, and the top's sign-off ran again with ``--record``
(below). The IR item is the ``tool:`` row as before, with the same figures.

The lane and the gather, signed off again on the same builds (``signoff run
signoff/pyr_lane.toml -j 6`` and the same for the gather, side by side, about
17 minutes), gave ``SIGNOFF PASS`` with run 62's and run 60's figures. The
top's run with ``--record`` (``signoff run signoff/pyr_top.toml -j 14
--record``, 20 minutes) then gave::

   SIGNOFF OPEN pyr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on the final netlists of lane 62, gather 60 and top 67
(flat timing once on a copy of the first sign-off folders and again on the
recorded ones, with the same figures):

- Flat timing (``checks/flat_timing.sh``, on sign-off's parasitics) meets
  setup and hold in every mode: +3.4 ps setup at the slow corner in func and
  bist and +2.7 ps hold at the fast corner (run 64: -35.6 ps on three
  endpoints). The partitions' registers are clocked 9.8 ps after the top's
  mean at the slow corner, the gather's 12.5 ps. The ``flat_timing`` row was
  taken out of ``signoff/pending``.
- Scan: 16 of 16 checks pass; the top's own chains hold 710 or 711 flops.
- BIST: 40 of 40 macros pass alone and together in 2,934 cycles, and each of
  the 40 injected faults is flagged on its own macro only, as in run 64.
- Clock-path slew (``checks/clock_slew.tcl``, 80 ps in the SDC): the top reads
  125.3 ps at the slow corner (64 pins over) and 129.7 ps at the fast corner,
  at the input of the split twin ``clksplit3647``, on a clk_ring net of 16
  leaves and twins that one BUFx24 at (168.7, 157.1) um in the west channel
  drives across the north band to x = 228.5 um; run 64 read 141.3 ps. The lane
  and the gather read as before (108.4 and 156.8 ps); the row stays.
- Utilization: the top's own cells fill 32.5% of their area (2,144 of 6,600
  um2; 33.8% in run 64); the row stays.

Branches split as well (trial on run 67's placement)
----------------------------------------------------

The top's clock-path slew of run 67 sits at the inputs of leaves and twins:
the split of a leaf puts its twin on the leaf's input net, so a branch
buffer ends with many loads over a wide area (``clkbuf_1_1__f_clk_ring``, a
BUFx24, drives 16 of them over 60 by 36 um). A trial in a scratch checkout on
run 67's placement let the same split act on a branch buffer of the tree
builder (``clkbuf_*`` or ``clksplit*``, no partition pin among its loads)
whose loads spread over more than 60 um, and put the parent of each split
buffer back on the list. Measured on global-route wires in a session of its
own at the slow corner, over every input pin of the clock nets:

==============================  ==============  ===============
Figure                          Run 67          Trial
==============================  ==============  ===============
buffers split                   54              75
clock-tree pins over 80 ps      60              0
worst clock-tree pin            110.6 ps        72.9 ps
clock pins over 60 ps, typical  0 (53.2 ps)     0 (48.7 ps)
tree stage setup                +19.3 ps        -10.2 ps
global route setup, hold        +11.5, +10.1    +10.1, +10.1
partitions after top's mean     +6.5 to +13.5   +13.3 to +20.2
==============================  ==============  ===============

Run 67's final layout read 125.3 ps where global-route wires read 110.6 ps,
so the trial's 72.9 ps leaves about 7 ps at the same ratio. The trial was not
routed: the change is in ``flow/scripts/cts.tcl``, which every level's tree
stage reads, and the partitions now stand later against the top's registers,
which moves the margins of every crossing that flat timing met by 3.4 ps. It
stays for the next rebuild of the top, with routing, sign-off and flat timing
to judge it; the flow in this checkout is run 67's.

What is left
------------

- The lane (run 62) and the gather (run 60) are signed off, and were signed
  off again on the same builds after the top's RTL change (``SIGNOFF PASS``
  at both). The top (run 67) passes every check but IR drop, which stays the
  pending ``tool:`` item ``pyr_top:ir`` (sign-off draws each lane's current
  on the lane's centre line); its verdict is therefore ``SIGNOFF OPEN`` and
  it is not signed off.
- The project's clock-path check (80 ps in the SDC) still fails at every
  level: the lane's lower register file (108.4 ps), the gather's pulled twins
  (156.8 ps) and, at the top, the inputs of the clk_ring leaves and twins that
  one buffer in the west channel drives across the north band (129.7 ps at
  the fast corner).
- The top's own cells fill 32.5% of their area against 54%.
- Of the nets that the top's first global route takes outside their pins'
  box, 72 remain in run 67; none is on a path near its limit, but the repair
  still buffers along such a route where a net is long.
- Release 1.0 needs ``make signoff`` from a clean checkout, which rebuilds
  every level from its RTL (several hours); it was not run.
- The plan puts each BIST controller next to its lane; the placer puts lane
  2's controller in the north of the west channel, beside the command and
  status logic it exchanges data with (its reset copy stands at (166.4, 173.1)
  um), so its memory-test wires run 80 um down the channel to lane 2's pins.
  Timing meets there; the placement was not constrained.
