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
