Integration notes
=================

The pyramid and gradient unit is delivered as the hardened block ``pyr_top``
in ASAP7. It contains two hardened partitions, ``pyr_lane`` placed four times
and ``pyr_gather`` placed once, and the 40 SRAM macros inside the lanes. What
is seen at its ports and registers is given in the interface specification,
and its floorplan, clocks and budgets in the plan.

Hand-off views
--------------

Every level is built by make into ``build/<level>/``, where the level is
``pyr_lane``, ``pyr_gather`` or ``pyr_top``.

================  =============================================================
View              Content
================  =============================================================
GDS               layout of the level
LEF               abstract with the outline, pins and routing obstructions
Liberty           timing model at the slow (SS, 0.63 V, 100 C), typical (TT,
                  0.7 V, 25 C) and fast (FF, 0.77 V, 0 C) corners
netlist           Verilog netlist after scan insertion, clock tree and routing
SPEF              extracted parasitics at each corner
SDC               constraints of each mode, ``func``, ``shift`` and ``bist``
pin order         order of the south-edge pins, for ``pyr_top`` only
================  =============================================================

The partitions' LEF and Liberty are written from their final databases
(``8_final.odb``) with their extracted parasitics, one corner to a session and
without a port driver. Each view comes with the mean clock latency of the
partition's registers at that corner (``<level>_<corner>_latency.txt``), at
which the top's tree aims the partition's clock pin. The final netlists with
extracted SPEF serve flat timing of the assembled block. The
macros' own views (``fakeram_256x64``, ``fakeram7_128x64``,
``fakeregfile_32x46``) come from the ASAP7 platform of the flow and are not
part of the hand-off.

Port timing
-----------

The neighbours of the unit must meet the outside delays below, in and out.
They count from the mean arrival of the clock at the unit's registers. Every
port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

=====================================  ============  ===========  ===========
Ports                                  Clock         Modes        Outside
=====================================  ============  ===========  ===========
``warp0_*``, ``warp1_*``               ``clk_core``  func, bist   355 ps
``tile_*``                             ``clk_core``  func, bist   445 ps
``ring_*``                             ``clk_ring``  func, bist   5 ns
``test_mode``, ``scan_en``,            all clocks    shift        2.5 ns
``scan_in``, ``scan_out``
=====================================  ============  ===========  ===========

The warp responses have no ``ready``, so the warp engine must take a response
in every cycle in which it is valid. ``tile_ready`` and both
``warpN_req_ready`` come straight from registers.

Pins
----

The south edge carries the tile stream and the two warp ports, from west to
east in the order below. Inside each group the pins follow the warp engine's
order, which the pin-order file gives pin by pin.

=====  =========================  ====
Order  Group                      Pins
=====  =========================  ====
1      tile stream (``tile_``)    98
2      ``warp0`` request          40
3      ``warp0`` response         88
4      ``warp1`` request          40
5      ``warp1`` response         88
=====  =========================  ====

The north edge carries ``clk_core``, ``clk_ring``, ``rst_core_n``,
``rst_ring_n``, the ring ports, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``. Every scan chain has its own pin pair, and no chain crosses a
partition boundary.

Power
-----

``VDD`` and ``VSS`` are supplied through flip-chip bumps on M9, each rail on a
50 um pitch over the block. The top uses M8 and M9 for power alone and routes
signals on M1 to M7. The partitions route on M1 to M6 and bring their supplies
out on M6, where the top's grid connects to them. The integrator places the
bumps of both rails on that pitch over the block and routes no signal of its
own on M8 or M9 there.

The static IR drop inside the block is at most 3% of the supply on each rail,
0.5% inside a partition and 2.5% in the top's grid, counted from the bump pads.
The drop in the bumps and the package is outside this budget.

Clocks and resets
-----------------

==============  ===============================================================
Input           Requirement
==============  ===============================================================
``clk_core``    888.9 ps (1.125 GHz) in ``func`` and ``bist``, 5 ns in
                ``shift``
``clk_ring``    10 ns in ``func`` and ``bist``, 5 ns in ``shift``, asynchronous
                to ``clk_core``
``rst_core_n``  active low, asynchronous at the pin, synchronized inside
``rst_ring_n``  active low, asynchronous at the pin, synchronized inside
==============  ===============================================================

Every register is reset synchronously, so each clock must run while its reset
is asserted. The minimum length of each reset, and what each port does during
and right after it, are given in the interface specification, section "Reset
behaviour". In test mode the reset synchronizers are bypassed and each reset
comes straight from its pin.

Modes
-----

=========  =============  ===========  ===========================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ===========================================
``func``   0              0            normal operation at full clock rate
``shift``  1              1            scan shift, both clocks at 5 ns
``bist``   0              0            memory BIST at full clock rate
=========  =============  ===========  ===========================================

BIST needs no pin of its own. It is started per lane by a write to the ring
register ``BIST_START``, and its done and fail bits per macro are read from
``BIST_STATUS_n``. The unit is node 10 on the register ring, and every ring
beat leaves two ``clk_ring`` cycles after it arrived.

Estimates
---------

The figures below are estimates and are marked so wherever they are reported.

- The timing of the SRAM macros, which have a typical view only and are
  derated by 10% at every corner.
- The power of the macros, 3 mW for each active 256x64 macro and 2 mW for each
  smaller one, 96 mW for all 40. It is also the load of the IR-drop analysis.
- Simulation results, which rest on the project's own models of the macros.
