Release 1.1 candidate (run 71)
==============================

Run 71 is ``make signoff`` on a clean clone of commit ef80699, placed beside
the locked limits, with an empty ``build/`` folder. It built the clock trees of
the clock plan (``doc/plan.rst``, Clock tree sizing) and the partition budgets
of ``doc/integration.rst`` from synthesis. It was stopped at 17:58, after
2 h 32 min, in the gather's detailed route, which had not converged, so the
top was not built and release 1.1 was not declared. The lane was complete and
was signed off from the clone with ``signoff run signoff/pyr_lane.toml -j 4``
in a folder of its own.

The lane
--------

.. code-block:: text

   SIGNOFF PASS pyr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS pyr_lane clock_slew/slow/func: worst 72.2 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5370 pins of clk_core
   PASS pyr_lane clock_slew/typical/func: worst 69.1 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5370 pins of clk_core
   PASS pyr_lane clock_slew/fast/func: worst 67.5 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5370 pins of clk_core

``shift`` and ``bist`` gave the same clock-path figures. The ``lock`` check
compared the locked limits this time (0 of 3 locked files missing or
changed), where run 68 had read it N/A.

=================================  ====================  ====================
Figure                             Release 1.0 (run 62)  Run 71
=================================  ====================  ====================
Clock-path slew, slow corner       108.4 ps, 4 pins      72.2 ps, none over
Register clock pins, typical       --                    38.2 ps
Setup, slow corner                 +2.7 ps               +3.8 ps
Hold, fast corner                  +3.8 ps               +3.9 ps
``pix_ready`` against 0.78 period  -4.5 ps               +12.4 ps
Port registers from their mean     --                    11.3 ps (44.4 ps)
IR drop at the workload's power    --                    0.33% VDD, 0.36% VSS
Power, typical corner              73.2 mW               73.5 mW
Placed cells                       24,585                25,060
=================================  ====================  ====================

The stages read -5.6 ps setup and +9.7 ps hold at global route (no
overflow), -6.5 ps and -9.1 ps on the routed wires before the ECO, and
+3.5 ps and +3.9 ps after it. On global-route wires the tree read 84.2 ps at
the same macro pin (one pin over), which the route brought to 72.2 ps. The
route picture is ``pyr_lane_route.png``.

The gather
----------

At global route the gather read -15.8 ps setup and +2.7 ps hold with no
overflow, and its tree 96.5 ps (10 pins over) on global-route wires, against
69.9 ps in trial run 70. The worst pins are the inputs of the tree builder's
dummy loads and the registers beside them: ``clkload81``, a CKINVDCx5p33 that
the tree builder had hung on a leaf for balance, was grouped with 23
registers when the script grouped that leaf's loads again (``clksplit4814``,
24 loads within 34 um), and such inverters load a leaf far more than
registers do.

The detailed route then stood at 1,840 violations after 12 passes and
2 h 18 min at eight threads, where release 1.0's gather was at 1,787 after
four and routed clean. The gather held 2,150 more cells, most of them the
hold buffers that its new port budgets ask for (``lane_rsp_*`` inputs at
10 ps, ``warpN_req_*`` at 14 ps, ``lane_req_*`` outputs holding 70 ps):

==========================  ====================  ========
Gather                      Release 1.0 (run 60)  Run 71
==========================  ====================  ========
Hold endpoints at the tree  2,264                 2,889
Hold buffers at the tree    2,551                 4,511
Cells after global route    27,378                29,528
Setup at global route       -7.6 ps               -15.8 ps
==========================  ====================  ========

The worst paths at global route are ``lane_rsp_*`` inputs through three hold
buffers (126 ps at the slow corner) and ``lane_req_*`` outputs.

On the top's side ``lane_rsp_*`` and ``lane_req_*`` keep more than 400 ps
of setup margin in the flat run (``doc/integration.rst``, Budgets against the
flat run), so the delay that the budgets ask for costs the gather part of its
0.30 of the period and its routing, where the top could carry it. Hold
delay for these ports belongs on the top's side, and the flow does not build
it there yet.

The tree and the global route were run again on run 71's gather placement
with the gather's release 1.0 SDC (30 ps of hold at every port) and the
committed tree script at eight threads: 2,649 hold buffers at the tree,
+10.5 ps setup and +7.9 ps hold at global route with no overflow, and a
clock-path slew of 69.9 ps with no pin over on global-route wires, the figures
of trial run 70. Only the SDC differs, so run 71's slew came with the 1,960
further hold buffers that the new budgets asked for at the tree. The gather
therefore keeps the uniform hold budget (``doc/integration.rst``, Budgets
against the flat run), and the four groups stay open in ``signoff/pending``.

Two changes to the tree script were tried on run 71's gather placement and
not taken:

- Removing every dummy load after the tree builder: hold repair at global
  route met 1,220 endpoints (600 in run 71), and the incremental route after
  it stopped on congestion (``GRT-0232``).
- Removing only the dummy loads of the nets that the script takes apart
  (regrouped leaves and rebuilt clock gate trees): 770 endpoints, and the
  incremental route had not finished after 25 minutes at one thread when it
  was stopped.

Not run: the gather's ECO and sign-off, the top, flat timing, the project's
scan, BIST and budget checks on the new netlists.
