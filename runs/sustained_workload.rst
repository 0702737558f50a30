Sustained workload at the stated throughput (runs 82 and 83)
=============================================================

The workload run of ``pyr_tb`` gave each lane a tile every 820 cycles, one beat
every four cycles per camera, with the lanes a quarter period apart. The stream
carried 648 beats in 820 cycles (79%), and each lane stood idle for 172 of
every 820 cycles. Its ``tile_cycles`` figure was the time of one tile under
that load, no run showed a lane taking a tile every 700 cycles, and the
workload power and the IR drop that sign-off computes from it rested on 79% of
the input rate. Sign-off's power also read the whole run, which includes the
reset, the register reads after the tiles and the BIST of all 40 macros.

Change
------

The workload now starts each lane's tiles 700 cycles apart, the lanes 175
cycles apart, four tiles a lane. With one beat every four cycles per camera
the four cameras fall on four different stream cycles, so the stream carries a
beat in 648 of every 700 cycles and each camera's next tile starts 28 cycles
after its previous tile is ``READY``. The run prints ``tile_interval``, the
longest time on any lane between the edges that take the first beats of two
consecutive tiles, and fails when it exceeds 700 cycles or when a tile takes
more than 700 cycles from its first beat to ``READY``. It also prints
``sustained_from_ns`` and ``sustained_to_ns``, from the first beat of lane 3's
first tile to the first beat of its last, a window of three whole periods in
which every lane runs at the stated rate. The ``[power]`` table of each
level's sign-off configuration reads the activity of that window.

Both new checks were seen to fail on a copy of the bench with a period of 720
cycles and a bound of 671 cycles, built with Verilator and run at the nominal
clock:

.. code-block:: text

   ERROR 3324672 core edge 3744: a workload tile took 674 cycles to READY
   ERROR 3324672 core edge 3744: a lane took a tile only every 721 cycles
   BENCH FAIL 2 errors

On the RTL the run gives:

.. code-block:: text

   FIGURE tile_cycles 668
   FIGURE tile_interval 700
   FIGURE sustained_from_ns 585
   FIGURE sustained_to_ns 2450
   FIGURE gather_latency 16
   FIGURE bist_cycles 2883
   responses 11143: ok 1116 range 1076 busy 8006 empty 945, contended 2574, most cycles lost 2
   BENCH PASS

At this rate a lane is ``BUILDING`` for 672 of every 700 cycles, so most reads
of the run answer with status 2. The BIST figure moved from 2,939 to 2,883
cycles because the start frame now falls on another phase of ``clk_ring``.
The top's mutant run on the new bench caught the same 28 of 30 and 19 of 20,
with the same survivors (``runs/mutants.rst``).

Runs
----

Run 82 was ``make signoff`` on the clone of run 80, continued on commit
c0abece. The session ended while it ran, and its build folder was lost with
the machine, so it gave no figure.

Run 83 is ``make -j 3 final views`` on a clean clone of commit 5cf2734 with an
empty build folder, then ``make signoff`` in the same clone on commit 0c0b672,
which adds only the bench and the sign-off configurations. The layout build
took 2 h 58 min. The partitions' final netlists match run 80's byte for byte
(sha256 5488ee6b... for the lane, aef07286... for the gather), and the top's
ECO ended at +6.9 ps of setup and +4.0 ps of hold, as the trial on run 80's
routed top did. Sign-off and the project's checks took 1 h 13 min.

.. code-block:: text

   PASS build
   PASS pyr_lane: SIGNOFF PASS pyr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS pyr_gather: SIGNOFF PASS pyr_gather: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL pyr_top: SIGNOFF OPEN pyr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS four-state
   FAIL floorplan-targets
   FAIL layout-targets
   PASS ir-floorplan
   PASS scan-shift
   PASS bist-results
   FAIL flat-timing
   PASS macro-paths
   FAIL budgets
   PASS timing-excerpts
   9 passed, 5 failed

===================================  =======================  =======================
Figure                               Release 1.0 (run 68)     Run 83
===================================  =======================  =======================
Cycles per tile per lane             820 (by stimulus)        700 (tile_interval)
Tile time, first beat to ``READY``   672                      672
Lane power                           73.24 mW                 75.41 mW
Gather power                         16.33 mW                 18.14 mW
Unit power, typical corner           318.0 mW                 328.7 mW
Lane IR drop (sign-off)              met                      0.383%
Gather IR drop (sign-off)            met                      0.460%
Top IR drop (sign-off), VDD / VSS    4.17% / 3.78%            4.29% / 3.90%
Floorplan IR check, top VDD / VSS    1.349% / 1.268%          1.386% / 1.302%
Floorplan IR check, lane / gather    0.285% / 0.217%          0.285% / 0.250%
Setup, lane / gather / top (ps)      +2.7 / +5.2 / +9.6       +1.9 / +6.0 / +6.9
Hold, lane / gather / top (ps)       +3.8 / +3.3 / +5.6       +5.0 / +2.5 / +7.0
Clock-path slew, slow corner (ps)    108.4 / 156.8 / 125.3    72.5 / 74.4 / 60.4
Flat timing, setup / hold (ps)       +3.4 / +2.7              -12.6 / +2.5
===================================  =======================  =======================

Power is at the typical corner. The ``make signoff`` summary's ``ir-floorplan``
line ran on the committed loads of runs 27, 28 and 38. The loads were then
generated from run 83's power reports by ``checks/ir_loads.py`` and the check
was run again on run 83's grids, which gave the figures in the table.

Misses
------

The top's IR drop is the ``tool:`` item of ``signoff/pending``, now at 4.29%
on VDD and 3.90% on VSS at the lanes' centres, where sign-off draws each
lane's whole 75.41 mW.

Flat timing misses setup by 12.6 ps at the slow corner in ``func`` and
``bist`` on three paths, the worst from ``tile_data[78]`` to
``u_splitter.slot_data[1][78]``:

.. code-block:: text

                      445.0  943.8 v input external delay
     1    2.0   43.5   68.7 1019.8 v hold4228/Y (HB2xp67_ASAP7_75t_R)
     1    1.6   36.9   75.1 1094.9 v hold4225/Y (HB2xp67_ASAP7_75t_R)
     1    3.8   23.6   37.6 1132.5 v input2444/Y (BUFx2_ASAP7_75t_L)
     2    3.3   63.2   83.0 1215.5 v hold4226/Y (HB2xp67_ASAP7_75t_R)
     1    0.6   14.1   36.8 1252.3 v _15389_/Y (AO21x1_ASAP7_75t_L)
     1    0.7   23.1   54.7 1307.0 v hold4227/Y (HB2xp67_ASAP7_75t_R)
                            1307.0   data arrival time
                            1294.5   data required time
                             -12.6   slack (VIOLATED)

The tile budget is counted from the mean register arrival of ``clk_core``. In
the flat design that mean is the partitions' (469.7 to 470.5 ps at the slow
corner), 22.5 ps after the top's own 447.4 ps, so the top's input registers
lose that much against their own sign-off, where the same path meets timing.
The four HB2xp67 cells, 281.5 ps of the path, were placed by the top's tree
stage hold repair and are in its database from ``6_cts.odb`` on. The next
paths are ``tile_data[55]`` (-11.1 ps) and lane 0's ``pix_ready`` to
``pix_data[15]`` (-0.1 ps). Hold is met (+9.9 ps slow, +2.5 ps fast).

The budget check fails on the gather's ``warp0_req_*`` inputs, whose margins
in the flat run are -10.3 ps (``x``), -8.8 ps (``y``), -4.2 ps (``valid``) and
-1.7 ps (``tag``) in ``func`` and ``bist``. All other budget figures are met.

The top's utilization stays as ``signoff/pending`` gives it (22.0% at the
floorplan, 23.9% placed, 33.7% routed). No layout change was made for these
misses in this work, and none of them depends on the workload.
