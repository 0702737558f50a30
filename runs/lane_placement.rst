Lane placement
==============

The lane was placed at full size from its first synthesis (21,316 cells,
4,628 flops, ten macros) on a core of 159.8 x 90.2 um at 54% utilization,
with the macro row along the south edge.

First run
---------

The first placement missed the clock by 925 ps. The worst path ran from the
``scan_en`` input to a scan flop through a chain of about 60 buffers:

::

   666.67  666.67 v input external delay
     2.18  668.86 v scan_en (in)
    39.70  708.56 v input3289/Y (BUFx2_ASAP7_75t_L)
    44.14  752.70 v load_slew1137/Y (BUFx12f_ASAP7_75t_R)
   ...
    37.24 2625.12 v load_slew824/Y (BUFx12f_ASAP7_75t_R)
     1.47 2626.59 v line_new[14]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   -925.02   slack (VIOLATED)

Repair had buffered the 4,628 loads of ``scan_en`` as a daisy chain in
placement order. The same happened to the build enable of the lane, which
loads about 3,000 flops. The flow now builds a buffer tree for each data net
above a fanout threshold before timing repair, the way a clock tree is built,
and leaves ``scan_en`` free so that shift paths get their hold repair.

Port and arithmetic paths
-------------------------

With the trees in place the lane missed by 236 ps and then by 24 ps. The
remaining paths were the three-term additions of the blurs and the squares of
the magnitude units, and the port path from ``pix_valid`` through the
last-pair logic into ``stat_tile``. The RTL took the last-pair flag into a
register and shortened the arithmetic stages, and the flow's synthesis maps
adders for speed with the low-Vt flavours. The lane then met the clock after
placement.

========================  =========  =========  =========
Figure                    Run 1      Run 3      Run 5
========================  =========  =========  =========
WNS (ps)                  -925       -23.7      +0.7
TNS (ps)                  -756,192   -213       0
Placed cells              23,998     25,683     22,789
Utilization after place   55.7%      59.8%      55.5%
SLVT share                0.0%       1.1%       0.2%
Global-route overflow     0          0          0
========================  =========  =========  =========

Run 9 drops the mirroring of cells after legalization, whose ties made two
runs of the same inputs write different databases. The lane now repeats
exactly at a fixed thread count, and misses by 0.7 ps on the same port path
(TNS -1.7 ps), within the 45 ps allowed at placement.

The worst path of runs 5 and 9 is the port path from ``pix_valid`` to
``stat_tile``, with less than a picosecond either way inside the lane's quarter of the period.
It is the first path to watch after the clock tree. Nothing after placement
(clock tree, routing, extraction, hold) has been run.
