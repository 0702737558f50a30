Second release 1.1 candidate (runs 72 to 79)
============================================

Run 72 is ``make signoff`` on a clean clone of commit aaa1506, placed beside
the locked limits. It built both partitions with the sized trees, the lane's
budgets and the gather's uniform 30 ps hold budget. When the top began, make
was stopped and started again in the same clone after ``git pull`` to commit
720665f, which times the partitions at the top against their port budgets
(``flow/scripts/budget_view.py``); the stages are keyed by the content of
their inputs, so the partitions kept their results and only the top was
built on the new commit. Runs 73 and 74 are the trials of those budget views
on release 1.0's partitions, and runs 75 to 79 the fixes of run 72's misses,
each on run 72's own databases in a scratch copy of the repository.

Run 72
------

.. code-block:: text

   PASS pyr_lane: SIGNOFF PASS pyr_lane: 28 passed
   FAIL pyr_gather: SIGNOFF FAIL pyr_gather (not signed off): 25 passed; failed: clocks, electrical
   FAIL pyr_top: SIGNOFF FAIL pyr_top (not signed off): 27 passed; failed: levels; open: ir
   PASS flat-timing
   PASS budgets

The top failed ``levels`` only because the gather was not signed off. The
gather failed two groups:

- ``clocks``: 64.295 ps at the typical corner at
  ``u_response0.u_int.step_y[16]``'s clock pin, two of 4,190 pins over the
  60 ps. The leaf ``clksplit4814`` (a BUFx12, 23 registers and five of the
  tree builder's dummy loads, three of them CKINVDCx5p33) reads under 70 ps
  at the slow corner, but at the typical corner the far end of its wire slews
  more.
- ``electrical``: seven pins over the kit's 320 ps signal slew at the slow
  corner, up to 327 ps at ``_29694_/A2``, all on one register's 62 um QN net.
  The ECO's slew repair had buffered that net and then removed the buffer,
  since its rule lets a slew buffer give way to a stronger driver and a
  register has none.

``checks/clock_slew.tcl`` on the routed levels (flow's extraction):

==========  ==============  ==============  ==============
Level       Slow            Typical         Fast
==========  ==============  ==============  ==============
pyr_lane    72.2 ps         69.1 ps         67.5 ps
pyr_gather  74.4 ps         64.3 ps         63.0 ps
pyr_top     84.3 ps, 1 pin  80.2 ps, 1 pin  79.0 ps
==========  ==============  ==============  ==============

The top's one pin is the input of the group buffer ``clksplit3665``. On
global-route wires the top read 94.6 ps at ``clksplit3641`` (``clk_ring``)
and 89.0 ps at ``clksplit3665``, which the run did not look at before routing.

=================================  ========  ==========  ========
Figure (sign-off)                  Lane      Gather      Top
=================================  ========  ==========  ========
Setup, slow corner                 +3.8 ps   +8.9 ps     +10.4 ps
Hold, fast corner                  +3.9 ps   +2.5 ps     +0.3 ps
Register clock pins, typical       38.2 ps   64.3 ps     47.0 ps
Placed cells                       25,060    26,007      13,847
=================================  ========  ==========  ========

Flat timing met every mode: +3.2 ps setup at the slow corner, at lane 0's
``pix_ready`` register into the top's ``pix_data[9]``, and +2.5 ps hold at the
fast corner, with the partitions' registers 10.3 ps (lanes) and 12.3 ps
(gather) after the top's at the slow corner. Every budget was met in the flat
run (525 port groups), with the top built against the budget views. The top's
IR drop read 4.1793% on VDD and 3.7966% on VSS, the figures of its ``tool:``
row.

Runs 73 and 74: the budget views
--------------------------------

Both build the top from its tree on release 1.0's partitions at four threads.
Run 73 raised only the hold requirements of the partitions' inputs: 1,696 hold
buffers at the tree against 603 without the views (trial run 70), +11.9 ps
setup and +10.2 ps hold at global route with no overflow, a clean route after
43 passes, and +7.4 ps and +6.3 ps after the ECO. Flat timing was met (+1.0 ps
setup at ``pix_ready``, which release 1.0's lane was not built to, and +3.3 ps
hold), and every early budget was met (the gather's ``lane_rsp_data`` by
13.7 ps, where run 68 missed it by 5.5 ps), but four late budgets were not:
``warp1_req_y`` by 15.1 ps, where three HB2 cells stood on one bit,
``warp0_req_valid`` by 2.8 ps, ``warp0_req_tag`` by 2.3 ps and
``warp1_req_tag`` by 1.2 ps. Run 74 raised the setup requirements as well
(commit 720665f): +36.0 ps setup at the tree, +9.8 ps and +10.1 ps at global
route with no overflow, and +13.0 ps and +7.0 ps after the ECO. Its flat
timing and budgets were not run; run 72 took the same views to sign-off.

Runs 75 and 76: the gather's ECO
--------------------------------

Run 75 adds ``flow/scripts/eco_clock.tcl`` to run 72's gather ECO: at the
typical corner it stepped the four dummy loads of ``clksplit4814`` down in 11
steps (``clkload81`` to INVx3, ``clkload70`` to INVx4, ``clkload80`` and
``clkload71`` to INVx4), from 64.3 to 56.7 ps. Sign-off's ``clocks`` group
then passed (58.2 ps, 15 of 15 items) and ``electrical`` failed as in run 72.
Run 76 keeps as well the slew buffer whose driver is no buffer (commit
327c692): the ECO kept one buffer on the register's QN net and changed five
cells, and sign-off's ``electrical``, ``clocks``, ``slack``, ``parasitics``,
``corners``, ``exceptions``, ``constrained`` and ``sdc`` groups passed on the
result (+6.0 ps setup, +2.5 ps hold, no pin over 320 ps); the other groups
were not run on it.

Runs 77 to 79: the top's tree
-----------------------------

On run 72's placement of the top, each a trial of ``flow/scripts/cts.tcl``
to global route, timed by ``checks/clock_slew.tcl`` on global-route wires
(``PARASITICS=global_route``):

===  ==========================================  ==========  ==============  =================
Run  Split branches                              Slow        Hold buffers    Register spread
                                                                             at the tree
===  ==========================================  ==========  ==============  =================
72   group buffers at their groups' centres      94.6 ps, 2  1,323           456 to 528 ps
77   each group fed through repeaters            97.7 ps,    2,137           436 to 534 ps
                                                 46 pins
78   group buffers within 37.5 um of the driver  88.7 ps, 1  1,927           460 to 530 ps
79   as 78, and nothing hung across a partition  56.5 ps     1,929           460 to 530 ps
===  ==========================================  ==========  ==============  =================

In run 72 a west-channel leaf of four registers had hung on a branch in the
east channel, 40 um away straight across the gather, which takes every clock
layer, so its wire went round through the south band. Run 78 pulled the other
far group buffers in (``clksplit3641`` fell from 94.6 ps to under 57 ps) but
left that one. Run 79 reads 56.5, 53.1 and 52.5 ps at the slow, typical and
fast corners with no pin over, +10.1 ps setup and +10.1 ps hold at global
route with no overflow; the repeaters of run 77 added a buffer to five of the
eight split branches and the balancing moves that followed spread the
registers' arrivals.

Run 79 was routed on to the end with run 72's partitions: a clean route, the
ECO's seven flavour swaps from -19.1 ps to +6.6 ps setup and +0.9 ps hold, no
dummy load over the typical-corner target, and a clock-path slew of 53.9,
50.6 and 50.0 ps at the slow, typical and fast corners with no pin over.
Flat timing was met, +0.5 ps setup at the slow corner (lane 1's
``pix_ready`` into the top's ``pix_data[24]``) and +2.5 ps hold at the fast
corner, and every budget was met in the flat run (525 port groups).

That +0.5 ps is the partitions' clock against the top's: run 79 left them 18
to 22 ps after the top's register mean on global-route wires and 23.4 ps in
flat timing, against 5 to 6 ps and 10.3 ps in run 72. The tree stage left
them 4.8 ps late on placement estimates, under half of its 25 ps step, and
global-route wires add about 14 ps, as in run 72, which the global-route
stage corrected only in whole steps.

Run 81 tried the other way on run 79's tree: the global-route stage's
correction took the nearest number of steps where the partitions arrive late,
in place of whole steps only. It added one 25 ps step ahead of the top's side
roots, which left the partitions 1.5 to 5.3 ps before the top's mean on
global-route wires and 0.8 to 1.6 ps in flat timing, with 36 hold buffers at
global route, +6.8 ps setup and +3.7 ps hold after the ECO and 57.3 ps of
clock-path slew. Flat timing kept +0.6 ps setup (lane 1's ``pix_ready`` into
``pix_data[20]``), since the top's repair stops at its own margin, and +2.1 ps
hold, but the gather's ``lane_req_y`` then held -49.3 ps in the flat run
against its -30 ps budget, which the budget check failed (run 79: -25.4 ps,
+4.6 ps of margin). The flow keeps whole steps, and the release is built as
run 79.

Run 80
------

Run 80 is ``make signoff`` on a clean clone of commit 620f891, placed beside
the locked limits, started at 02:26. The partitions and the top were built
to GDS in 3 h 01 min. The gather's ECO stepped the same four dummy loads as
run 75 (64.3 to 56.7 ps) and kept one slew buffer (a BUFx2), the lane's kept
two. The lane's ``eco_clock.tcl`` report names the upper register file's
clock net at 69.1 ps, since it counts the macros' clock pins with the
registers'; it has no dummy load and nothing was changed there.

The top's tree came out as in run 79 (partitions 18.6 to 21.2 ps after the
top's mean on global-route wires, +10.6 ps setup and +10.0 ps hold at global
route with no overflow), but its ECO's slew repair put an HB1xp67 delay cell
on a net into ``u_splitter.g_lane[3].u_feed.entry_tag[0][2]``, 210 ps at the
slow corner, and the rule of run 76 kept it: the top ended at -3.3 ps of
setup. The top takes the kit's HB1 and HB2 cells for hold repair, which the
partitions bar. The run was stopped while the partitions were being signed
off. Signed off from the clone in folders of their own, the lane gave
``SIGNOFF PASS`` (29 passed) and the gather passed every group but
``record``, whose power figure (17.753 mW) differs from the one recorded for
release 1.0 (16.334 mW) by more than 2%; ``make signoff`` records the new
figures instead of comparing them.

With delay cells barred in that repair alone (commit c0abece), the ECO on
run 80's routed top gave +6.9 ps setup and +4.0 ps hold with no slew or load
miss on its extracted wires. The release run continued in the same clone on
that commit as run 82 (``runs/sustained_workload.rst``).
