Flat timing at the tile inputs (runs 84 to 86)
==============================================

Run 83 met the top's own sign-off (+6.9 ps setup) but missed flat timing by
12.6 ps of setup at the slow corner, on ``tile_data[78]`` and
``tile_data[55]`` into the tile splitter and on lane 0's ``pix_ready`` into
``pix_data[15]`` (-0.1 ps), and the partition budgets at the gather's
``warp0_req_*`` inputs (-10.3 ps at worst).

Cause
-----

Every port budget counts from the mean register arrival of ``clk_core``. In
the top's own sign-off that is the mean of the top's own registers, and in the
flat design the mean of all registers, of which the partitions hold nine in
ten. Run 83 clocked the top's registers 22.5 ps before the partitions' at the
slow corner (447.4 against 469.7 to 470.5 ps, early and late averaged) and
13.9 ps at the fast corner, so each top input lost that much in flat timing
against the top's own view. The tree stage balances the partitions' clock
pins against the top's register mean on placement estimates, in steps of one
clock buffer (25 ps nominal), and left the partitions 4.8 ps late; on
global-route wires they were 18.6 to 21.2 ps late, and the global-route stage
corrected only whole steps, so it did nothing. The plan gives each top
register the latency of the partition registers it talks to.

An analysis on run 83's sign-off netlists and parasitics, with the delay of
the top's two side roots (``clkside3607`` and ``clkside3608``) raised by
21.4 ps at the slow corner and 13.9 ps at the fast corner in the flat timing
session (``set_assigned_delay``), left the top 1.1 ps before the lanes and
gave +3.2 ps of setup at ``tile_data[78]``, but -9.3 ps of hold at the fast
corner on 11 paths from the gather's ``lane_req_*`` into the lanes' request
stations. Trial run 81 had taken the same step on an earlier layout and left
``lane_req_y`` 19.3 ps under its early output budget of -30 ps. The gather's
view holds each output to its own clock-to-output delay, 60 to 65 ps longer
at the slow corner than the budget that the gather is built to, so the top's
hold repair never saw that budget.

Changes
-------

- The global-route stage corrects the trunk by the nearest whole number of
  steps to the partitions' register-weighted error, where it took whole steps
  only (``flow/pyr_top/grt_after.tcl``).
- The same stage gives each partition output's clock-to-output arc, for early
  paths at the slow corner alone, the delay that its early output budget
  allows, wherever the view's arc is longer (``flow/scripts/budget_view.py
  --floors``), so that its hold repair builds the budget's delay on the top's
  side.
- From the tree stage on, the top's flow times the tile inputs 8 ps harder
  than sign-off and the partitions' clock-to-output arcs 2% slower
  (``constraints/pyr_top.sdc``, mode ``flow``), for the differences that
  run 84 showed between flat timing and the top's own view.

Runs
----

Run 84 is the top from its global-route stage on, on run 83's tree (commit
275e126, the first two changes). The step left the partitions 2.1 to 4.9 ps
before the top's mean on global-route wires, the output floors gave the
``lane_req_*`` paths -27.5 ps of hold before repair, and hold repair put 60
cells on the top (18 in run 83). Global route ended at +9.7 ps setup and
+10.0 ps hold, detailed routing with no violation, and the ECO went from
-51.8 ps to +5.1 ps of setup by 25 flavour swaps, with +6.8 ps of hold.
Sign-off gave ``SIGNOFF OPEN`` on the IR ``tool:`` item alone (29 passed).
In flat timing (``--source flow``) the top's registers stood 0.4 ps before
the lanes and 0.6 ps after the gather, ``tile_data[78]`` met at +1.1 ps
against +5.2 ps in the top's own sign-off, and lane 0's ``pix_ready`` into
``pix_data[11]`` missed by 2.3 ps (three paths), against +5.1 ps in the
top's own sign-off: the lane's view read its clock-to-output arc 6.1 ps
shorter than the lane's netlist does in the flat design. Every partition
budget was met in that flat run (``warp0_req_x`` +6.4 ps, the least margin
+0.3 ps at ``warp1_req_y``).

Run 85 (commit 6627aa3) added the two flow margins to every stage of the top
from placement on. Placement changed with them, the tree left the partitions
13.0 ps late on global-route wires, and the nearest step (24 ps) left them
about 11 ps early; hold repair then put 615 cells on the top at global route,
and detailed routing stood at 63 violations after 26 iterations, where it was
stopped. The margins now hold from the tree stage on (commit ab91b2d).

Run 86 is the top from placement on with all three changes. Its placement
and tree equal run 83's byte for byte, and the global-route step came out as
in run 84. Global route ended at +10.3 ps setup and +10.0 ps hold with 60 hold
cells, detailed routing with no violation, and the ECO went from -12.6 ps to
+5.9 ps of setup in the flow's own view, margins included, by 8 swaps, with
+8.1 ps of hold. Flat timing on the flow's outputs passed at +6.1 ps of setup
and +2.5 ps of hold, with the top's registers 0.4 ps before the lanes and
0.3 ps after the gather at the slow corner. The partition budgets in that
flat run missed at two of the gather's inputs, ``warp1_req_x`` by 0.3 ps and
``warp0_req_cam`` by less than 0.05 ps of setup; ``warp0_req_x`` met at
+2.0 ps.

``make signoff`` then ran on a clean clone of commit 05b80ab with the build
folder of run 86, in which every stage of the top was current; the
partitions' final stages ran again and wrote the same netlists (sha256
5488ee6b... for the lane, aef07286... for the gather), and their GDS byte for
byte. It took 1 h 32 min.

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
   PASS flat-timing
   PASS macro-paths
   FAIL budgets
   PASS timing-excerpts
   10 passed, 4 failed

=========================================  ================  ================
Figure                                     Run 83            Run 86
=========================================  ================  ================
Top setup, sign-off (ps)                   +6.9              +10.9
Top hold, sign-off (ps)                    +7.0              +8.1
Flat setup, slow corner (ps)               -12.6             +6.1
Flat hold, fast corner (ps)                +2.5              +2.5
Top's register mean against the lanes'     -22.5 ps          -0.4 ps
Least budget margin, setup (ps)            -10.3             -0.3
Least budget margin, hold (ps)             +6.0              +28.3
Hold cells of the top (flat netlist)       1,961             1,991
Clock-path slew of the top, slow (ps)      60.4              57.5
Top's port registers against their mean    31.4 ps           28.9 ps
Top's utilization after routing            33.7%             33.8%
Unit power, typical corner                 328.7 mW          328.7 mW
Top IR drop (sign-off), VDD / VSS          4.29% / 3.90%     4.29% / 3.90%
=========================================  ================  ================

Flat timing's worst path lies inside the gather (+6.1 ps, ``near_sum[3]``
into ``near_y[16]`` of ``u_response0``); across a boundary the worst is lane
0's ``pix_ready`` into ``pix_data`` at +7.9 ps, and every tile input has more.
The failing summary lines are the top's IR ``tool:`` item, the top's
utilization in both target checks, and the two budget figures above, all in
``signoff/pending``.
