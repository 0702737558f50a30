Clock trees of the partitions
=============================

Runs 10 to 16 built the first clock trees of the lane and the gather, with
timing repair after the tree and after global routing. Timing is at the slow
corner with propagated clocks and wires estimated from placement (tree) or from
the global route.

First tree
----------

The tree builder's own result left the gather's hold repair at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 2828 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4789 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The builder puts the clock gates on a tree of their own, and a gated branch
reached its registers about 100 ps after the ungated ones (439 ps against 331
ps on one scan path). The lane failed the same way. Of the 4,786 endpoints
within 20 ps of a hold miss, 2,810 were scan inputs, 1,105 data inputs from
the ports and 868 other register inputs.

After the tree is built, the flow now measures each branch and moves every
clock gate, with a buffer beside it, to the tree net whose arrival lets its
branch meet the registers' mean. Macros are clocked 110 ps ahead of the
registers in the same way, since their inputs hold for 50 ps, and registers
more than 35 ps from the mean move to a nearer leaf. The gather's registers
then lay between 334 and 431 ps, and the lane's between 312 and 361 ps.

Port budgets
------------

With the registers balanced, the lane still missed setup by 106 ps and then 32
ps, both on ``pix_first`` into the control registers and ``stat_tile``. Hold
repair had put two buffers on that input (89 ps) because its hold budget was
zero, and three levels of logic did not fit in a quarter of the period.

.. code-block:: text

   666.67 1004.35 ^ input external delay
    33.29 1037.63 ^ pix_first (in)
    23.15 1060.78 ^ input4656/Y (BUFx12f_ASAP7_75t_SL)
    55.19 1128.15 v _22895_/Y (OR4x2_ASAP7_75t_SL)
   ...
   -32.07   slack (VIOLATED)

Every partition input is driven by a register at the other end, whose clock to
output at the fast corner is about 39 ps, so partition inputs now count on 30
ps of hold and outputs keep 30 ps. The partitions take three tenths of the
period inside their ports instead of a quarter.

Gather enable
-------------

The gather then missed by 124 ps at the clock gates of its lane input
registers, whose enable came straight from ``lane_rsp_valid``. A clock gate's
own clock arrives a whole branch (about 190 ps) before its registers, so an
enable from a pin cannot reach it. The lane input register now has a data
enable instead of a gate.

=====  ==========  =========  ========  ========  ====  ============  ========
Run    Level       Stage      WNS (ps)  TNS (ps)  Hold  Hold buffers  Overflow
=====  ==========  =========  ========  ========  ====  ============  ========
10     pyr_gather  tree       --        --        --    4,789, stop   --
11     pyr_lane    tree       -105.8    -2,303    9.1   979           --
12     pyr_lane    tree       -32.0     -324      9.6   --            --
13     pyr_gather  tree       -123.6    -515      9.5   --            --
14     pyr_lane    tree       +5.3      0         9.8   690           --
15     pyr_gather  tree       +8.7      0         9.8   3,652         --
16     pyr_lane    route      +3.4      0         10.0  --            0
17     pyr_gather  route      -71.9     -447      6.3   --            0
=====  ==========  =========  ========  ========  ====  ============  ========

Run 17 missed on four lane data inputs, whose registers sat 141 um from their
pins behind a port buffer of size 2 (66 ps) and 140 ps of wire. Global-route
repair now buffers every wire over 80 um.

Macro pin access
----------------

The lane's first detailed route (run 18) stopped in its first pass:

.. code-block:: text

   Failed to find a path between pin u_l0_bank3.u_macro/wd_in[1] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_l0_bank3.macro_read_data\[29\]

Twelve pins of three macros failed, all on a macro's west edge. The M5 straps
had just been halved to a 2.7 um pitch so that each register file is crossed
by two straps of each rail (the floorplan IR-drop check read 0.95% with one,
against 0.5%), and a strap pair ran 0.3 um from the west edge of
``u_l0_bank3``. The M5 pitch became 2.634 um, a ninth of the macro column
pitch of 23.706 um, with an offset that leaves 1.76 um clear west of every
bank's pin edge and 1.86 um west of the register files'. The IR-drop check
then reads 0.275% on VDD and 0.259% on VSS.

The second route (run 19) failed on the same pins, so the straps were not the
cause. Every macro pin is a 24 nm square on M4, and with the macros on the
first row their centres lay at 24 nm modulo the M4 track pitch of 48 nm,
while the tracks lie at 12 nm. The router warns for every such pin
(``DRT-0419 No routing tracks pass through the center of Term``) and found no
path to some of them. The floorplan now stands each macro on the first row
(2.16 um, eight rows up at most) whose pins fall on M4 tracks, and every macro
pin then lies on a track.
