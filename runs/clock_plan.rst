Clock plan trials (run 70)
==========================

Release 1.0 missed the SDC's 80 ps clock-path slew at every level, and for one
reason: a clock wire longer than its driver carries within 80 ps at the slow
corner. The lane's lower register file took 50 fF from one BUFx12 22.9 um
away, the gather's split twins stood halfway to their registers on a long
input wire, and the top's ``clk_ring`` net of 16 leaves and twins was driven
across the north band by one BUFx24. The tree is now sized from a table of
what each buffer drives (``runs/clock_table.txt``, derived in ``doc/plan.rst``,
Clock tree sizing), and ``flow/scripts/cts.tcl`` bounds the tree builder's
result by those lengths.

Run 70 tried the script in scratch checkouts, one level at a time, on
release 1.0's databases: the lane from placement (placed again with the lane's
new port budgets), the gather and the top from release 1.0's placement, the
top with release 1.0's partition views. Each state of the script was judged on
the wires of a global route (``checks/clock_slew.tcl`` with
``PARASITICS=global_route``), which read the lane of release 1.0 at
128.6 ps where its extracted wires give 108.4 ps.

What each state changed
-----------------------

A. Leaves over 35 um or 24 registers regrouped onto the nearest net of the
   level above, branches of five or more buffers over 75 um split into
   groups, a clock gate's tree rebuilt from its registers where a leaf of it
   spread wider, a BUFx24 beside each macro clock pin with a repeater feed,
   and no twins.
B. A parent net takes at most 12 buffers and lies within 50 um of the group,
   or the leaf's own buffer drives the groups; a level of a rebuilt gated tree
   whose buffers stand more than 50 um from their driver gets repeaters. In A
   the gather's BUFx24 ``clkbuf_3_0__f_clk_core_regs`` had taken 33 buffers
   over 45 um (95.9 ps at their inputs), and the head of
   ``u_response0.u_gate_14``'s rebuilt tree drove four buffers over 134 um
   (104.4 ps). Leaves of up to 32 registers within 35 um stay as built.
C. A branch split ignores the tree builder's dummy loads. In B the top's
   ``clknet_2_0_0_clkside3597_regs`` (11 leaf buffers over 114 um of the
   south band) was skipped, since it also drove ``clkload13``, which is no
   buffer, and its leaves' inputs read 85.2 ps.

C is the state committed in ``flow/scripts/cts.tcl``.

Global route, slow corner, ``func``
-----------------------------------

==========  =====  ====================  ====================  ======================  ==========
Level       State  Clock-path slew       Pins over 80 ps       Setup / hold (ps)       Overflow
==========  =====  ====================  ====================  ======================  ==========
pyr_lane    1.0    128.6 ps              8                     -24.3 / +10.0           0
pyr_lane    A      76.3 ps               0                     -11.1 / +9.0            0
pyr_gather  1.0    143.7 ps              24                    --                      0
pyr_gather  A      104.4 ps              107                   --                      0
pyr_gather  B      69.9 ps (60.6 fast)   0                     +10.5 / +7.9            0
pyr_top     1.0    110.6 ps              60                    --                      0
pyr_top     A      100.6 ps (93.2 fast)  16 (12 fast)          +10.2 / +10.0           0
pyr_top     B      85.2 ps (81.9 fast)   9 (3 fast)            +8.4 / +10.0            0
pyr_top     C      59.3 ps (50.6 fast)   0                     +10.2 / +10.1           0
==========  =====  ====================  ====================  ======================  ==========

The lane's A figure was read by the same global route before it was part of
the check. After C the gather's registers are clocked from 257.5 to 329.7 ps
(mean 295.7 ps) and the top's core registers from 457.3 to 526.9 ps. At the
top the tree stage met setup by +32.6 ps after C.

The lane routed (state A)
-------------------------

The lane of state A was routed and taken through the ECO and final stages.
The ECO's route first stopped in its second pass on a pin without access
(``DRT-1231`` at ``u_level3_decimate.partial[0][60]$_DFF_P_/SI``), after the
router probe had passed one clean pass. The probe now runs three passes, and
with it the ECO routed clean.

.. code-block:: text

   PASS pyr_lane clock_slew/slow/func: worst 71.6 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5418 pins of clk_core
   PASS pyr_lane clock_slew/fast/func: worst 66.6 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5418 pins of clk_core
   PASS pyr_lane clock_slew/typical/func: worst 68.3 ps at u_up_bank0.u_macro/clk (fakeram7_128x64), 0 pins over the limit, 5418 pins of clk_core

Every mode gave the same figures. ``signoff run signoff/pyr_lane.toml`` on
that lane passed 27 checks, ``clocks`` among them (15 of 15), and failed
``slack`` and ``record``: setup missed by 24.6 ps at one output,
``rd_rsp_data[205]``, whose SDFHx1 drives 9.8 fF through a hold buffer that
the new 45 ps read-response hold budget put on it (+0.7 ps at global route,
-33.6 ps on the routed wires). The ECO's sizing met the path on its
estimate (+6.4 ps, two cells sized up), and one sized cell that the legalizer
moved more than 2 um took back its old size and place, which left the miss. The macro clock pin that reads 68.3 ps at the typical
corner is inside the 80 ps of the SDC; sign-off's typical-corner bound of
60 ps holds the registers' clock pins, which passed.

The top routed (state C)
------------------------

The top of state C, on release 1.0's partitions, was routed at eight threads
and taken through the ECO and final stages: +9.0 ps setup and +3.1 ps hold in
the flow's own timing, no route violation.

.. code-block:: text

   PASS pyr_top clock_slew/slow/func: worst 76.5 ps at u_status_bridge.hold[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L), 0 pins over the limit, 3391 pins of clk_core (limit 80.0 ps), 438 pins of clk_ring (limit 80.0 ps)
   PASS pyr_top clock_slew/typical/func: worst 71.5 ps at u_status_bridge.hold[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L), 0 pins over the limit
   PASS pyr_top clock_slew/fast/func: worst 69.5 ps at u_status_bridge.hold[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L), 0 pins over the limit

``shift`` and ``bist`` gave the same figures. Release 1.0's top read 125.3 ps
at the slow corner and 129.7 ps at the fast corner with 64 pins over.

The first flat timing of this top could not run: one loaded driver,
``_14001_`` of the top, had no parasitics. Its nine-pin net ``_06509_`` had
wires after the route stage and none after the ECO. The ECO's slew repair had
put a buffer on it, the buffer gave way, no cell was changed, and the closing
incremental global route took the net as changed and left it without wires.
``flow/scripts/eco_apply.tcl`` now routes the nets of given-way buffers again,
and with it the net is routed and flat timing runs:

.. code-block:: text

   mode   corner setup_wns   setup_tns   viol  hold_wns    hold_tns   viol bnd_setup  bnd_hold   wall  status
   func   slow        5.2         0.0      0      17.4         0.0      0      33.7      30.6   130s  PASS
   func   fast      236.7         0.0      0       0.5         0.0      0     318.3       0.5   131s  PASS
   shift  slow      182.7         0.0      0      17.4         0.0      0    2110.2      30.6   154s  PASS
   bist   slow        5.2         0.0      0      17.4         0.0      0      33.7      30.6   117s  PASS
   flat timing PASS

The partitions' registers are clocked 16.6 to 19.5 ps after the top's mean at
the slow corner (18.6 to 21.9 ps in run 69). The worst flat setup path runs
from ``rst_local_n`` to the ring reset synchronizer of the top (+5.2 ps), and
the stream input (``tile_data`` into ``u_splitter.slot_data``), which missed
by 4.0 ps in run 69, is not among the 30 paths of the report. Flat hold keeps +0.5 ps at
the fast corner, against +2.7 ps in release 1.0.

Not run in this trial: the gather's detailed route with the new tree, the
top's sign-off, and flat timing with rebuilt partitions.
