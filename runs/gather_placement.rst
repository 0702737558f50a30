Gather placement
================

The gather was placed from its first synthesis (19,499 cells, 4,190 flops) on
a core of 34.4 x 181.4 um at 54% utilization, with the warp pins on the south
edge and each lane's ports on the edge that faces the lane.

The first placement missed the clock by 79.5 ps, with 33 ns of total negative
slack spread over the interpolation stages and the select of edge 11. The lane
and bank selects of edge 11 were then decoded to one-hot registers a cycle
early, which removed a select net of about 900 loads, and the port buffer was
changed so that the arbitration decision moves only a read pointer. With the
high-fanout data nets buffered as trees, as for the lane, the gather met the
clock at placement.

========================  =========  =========
Figure                    Run 4      Run 6
========================  =========  =========
WNS (ps)                  -79.5      +10.4
TNS (ps)                  -33,182    0
Placed cells              21,772     21,874
Utilization after place   58.8%      58.7%
SLVT share                1.1%       0.1%
Global-route overflow     0          0
========================  =========  =========

The worst path of run 6 ends at ``scan_out[0]``, a chain output whose budget
applies in every mode. Nothing after placement has been run.
