Routing, ECO and sign-off of the partitions
===========================================

Runs 20 and 21 are the routed lane and gather with fill and GDS, judged by a
whole ``signoff run`` in the three modes at the slow, typical and fast
corners. The sign-off command extracts its own parasitics.

Results
-------

==============================  ===================================  ===================================
Check                           ``pyr_lane``                         ``pyr_gather``
==============================  ===================================  ===================================
setup, slow corner              -3.0 ps, output ``rd_rsp_tile[1]``   -14.1 ps, ten ``lane_rsp_data``
                                                                     inputs into lane 2's register
hold, every corner and mode     met                                  met
slew (Liberty 320 ps)           9 pins over, worst 347.7 ps          38 pins over, worst 347.4 ps
routing                         two M4 spacing misses where the      clean
                                stacked macros abut
DRC (KLayout deck), LVS         pass                                 pass
==============================  ===================================  ===================================

The remaining rows of each run are in ``runs/signoff.csv`` and in
``signoff/pending``.

ECO stage
---------

The flow's own extraction after detailed routing gave -3.7 ps for the lane
and -15.2 ps for the gather. An ECO stage was written to close them on the
routed database. Three forms of it failed:

- Buffering and resizing with the routed wires stopped in the repair itself
  (``RSZ-0074 Failed to build tree from global routes``), and with a buffer on
  the port net ``bist_l0_op[1]`` the router then crashed (``checkConnectivity
  break``).
- Flavour swaps alone met setup (lane +7.3 ps, gather +5.6 ps, with 7 of the
  gather's 15 swaps taken back for hold, which still ended at -2.8 ps). But
  extracting parasitics in the same session dropped the router's patches, and
  the written database then had 8,486 minimum-area misses on M2, and every
  net of a swapped cell had lost its wires.
- Applying the swaps in a session of their own and routing those nets again
  stopped in the router's second pass on a pin that the ECO had not touched:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_level3_decimate.column_sum\[6\]$_DFF_P_/SE does not have access point

The ECO stage (``make eco``) is therefore kept out of the chain, and fill and
GDS are made from the routed database. Destroying the wires of the nets that
report DRT-1231 and routing again is the next step.

Not run
-------

Flat timing with parasitics needs the routed top. The scan shift simulation
and the layout checks ran on the finals of 04:33, before the ECO stage was
taken out of the chain.

Runs 27 and 28
--------------

The flavours of a cell in the kit share every pin shape and differ only in
their implant layer, so the ECO stage now applies its swaps to the routed
database and routes nothing again. Registers may change flavour in the ECO
too, and a cell that the repair sized to another footprint keeps its own.
Nets that share a cell's name are renamed before the ECO's extraction: the
SPEF named their inner nodes ``NET:N``, which the reader took as pins of the
cell, and those nets lost their parasitics (over 1,000 warnings in the lane).

The partitions were built again with these changes, a clock-port buffer
(``BUFx6f`` at the pin, ahead of the tree's root), balancing moves kept within
20 um, slew repair 15% under the Liberty limit at global route, and the lane's
stacked macros one on-track row (2.16 um) apart.

==============================  ===================================  ===================================
Check                           ``pyr_lane`` (run 27)                ``pyr_gather`` (run 28)
==============================  ===================================  ===================================
setup, slow corner              -21.6 ps, output ``rd_rsp_data[1]``  +5.8 ps
hold, every corner and mode     +3.0 ps                              +3.5 ps
slew (Liberty 320 ps)           met                                  met
clock pins at 60 ps, typical    met, worst 52.1 ps                   11 pins over, worst 68.0 ps
routing                         clean                                clean
IR drop, workload               1.23% at ``u_lb0``                   0.44%
power, workload                 73.4 mW                              15.8 mW
gate-level simulation           24 of 24                             24 of 24
==============================  ===================================  ===================================

The flow's own figures after the ECO were -21.5 ps for the lane and +6.4 ps
for the gather. The lane's miss is one output whose register is clocked 19 ps
after the mean and drives the port through an ``INVx1`` and a ``BUFx2``; the
swaps left that path as it was.
