Integration notes
=================

The pyramid and gradient unit is delivered as the hardened block ``pyr_top``
in ASAP7. It contains two hardened partitions, ``pyr_lane`` placed four times
and ``pyr_gather`` placed once, and the 40 SRAM macros inside the lanes. What
is seen at its ports and registers is given in the interface specification,
and its floorplan, clocks and budgets in the plan.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/<level>/``, where the level is ``pyr_lane``, ``pyr_gather`` or
``pyr_top``. Each view is made from the level's final database
(``build/<level>/8_final.odb``) and the files that the final stage wrote
beside it, and make first brings those stages and the partitions' views up
to date. Nothing under ``build/handoff`` is committed. ``build/handoff/manifest.txt`` holds the
SHA-256 of every file, and ``build/handoff/logs`` the log of each session.
The make variables ``HANDOFF_SOURCE`` (default ``build``) and ``HANDOFF_DIR``
(default ``build/handoff``) point the rules at another folder of final
databases laid out as ``build/`` and at another output folder. On the
layouts of run 38, ``make -j2 handoff`` took 4 min 20 s, most of it in the
nine SDC sessions. On the layouts of runs 56, 49 and 58, ``make handoff`` with
``HANDOFF_SOURCE`` at a folder of links to the final files took 10 min 32 s
in one job. On the layouts of runs 62, 60 and 67, ``make -j2 handoff`` with
``HANDOFF_SOURCE`` at a folder of links to the three level folders of
``build/`` took 5 min 1 s beside a sign-off run, and the top's timing netlist
was sign-off's netlist of run 67 byte for byte. In the release checkout of
run 68, ``make -j2 handoff`` on ``build/`` itself took 5 min 48 s after
``make signoff``, and each level's timing netlist was sign-off's of run 68
byte for byte. Run on ``build/`` itself, ``make handoff`` can start the final stage
of a level again through the GDS rule although its stamp is unchanged; the
stage then gives the same database, and, since the streams carry no time
stamps (commit d6a88d7), the same GDS.

=================  ================================  ==========================================
View               File                              Made by
=================  ================================  ==========================================
GDS                ``<level>.gds``                   the final stage's stream of the routed DEF,
                                                     with the kit's cell layouts merged
LEF abstract       ``<level>.lef``                   ``write_abstract_lef -bloat_occupied_layers``
Liberty            ``<level>_<corner>.lib``          ``write_timing_model``, one corner a session
timing netlist     ``<level>.v``                     ``write_verilog`` without the cells that have
                                                     no signal pin (taps, fill, decaps)
LVS netlist        ``<level>_lvs.v``                 ``write_verilog -include_pwr_gnd`` with every
                                                     cell
SPEF               ``<level>_<corner>.spef``         the final stage's extraction
SDC                ``<level>_<mode>.sdc``            the level's SDC read in the mode on the final
                                                     layout, written back by ``write_sdc``
clock latency      ``<level>_<corner>_latency.txt``  partitions only, written with the Liberty
pin order          ``pin_order.txt``                 ``pyr_top`` only, a copy of
                                                     ``flow/pyr_top/pin_order.txt``
=================  ================================  ==========================================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast
(FF, 0.77 V, 0 C). The modes are ``func``, ``shift`` and ``bist``.

LEF and Liberty
~~~~~~~~~~~~~~~

The partitions' LEF and Liberty are the views that the flow writes for the
top's own build (``flow/scripts/views.tcl``), copied unchanged. The top's are
written in the same way by ``flow/scripts/handoff.tcl``, and read the
partitions' views of the same corner. Each Liberty is written in a session
that loads one corner alone, with the final netlist, its extracted SPEF and
propagated clocks, and with the level's SDC in the flow's own mode read
without ``set_driving_cell``. Two faults are avoided that way. With several
corners loaded, the fast view takes the slow corner's clock to output and
hides hold misses at the next level up. A port driver in the SDC is counted
by ``write_timing_model`` into every arc, including those of the clock port
(about 25 ps). Every partition port is registered on its inner side, so the
partitions' Liberty holds setup, hold and clock-to-output arcs alone, with no
combinational arc.

Each partition's latency file gives the mean clock latency of its registers
at that corner, from the clock pin, with the number of registers. The top's
tree gives its own registers the same latency, so that a bus station and the
partition register it talks to are clocked together (plan, section "Clocks,
resets and modes").

Netlists
~~~~~~~~

The timing netlist keeps every cell with a signal pin, the partitions of the
top and the macros of the lane as instances of their own views. On the run 38
layouts it is the same file, byte for byte, as the netlist that sign-off
times. The LVS netlist adds the supply ports and connections and keeps the
tap, fill and decoupling cells, since the GDS holds them too.

SPEF
~~~~

ASAP7 has one set of extraction rules, so the three corner files hold one
extraction, written by OpenROAD's extractor in the final stage. On the run 38
layouts it equals sign-off's own extraction of every level, apart from the
date line. The top's SPEF ends at the partitions' pins. For flat timing, each
partition's SPEF is read once for every instance of it (``read_spef -path``),
as ``checks/flat_timing.tcl`` does.

SDC
~~~

The SDC of each mode is the level's SDC read with ``SIGNOFF_MODE`` set to the
mode, on the final layout with its SPEF at all three corners, and written
back by ``write_sdc`` in ps and fF. It reads on its own, without the flow's
scripts. It holds the clocks, their uncertainty, the derates, the mode's case
analysis on ``test_mode`` and ``scan_en``, the port drivers and loads, the
port delays and the level's timing exceptions. Every port delay counts from
the register nearest the mean clock arrival, named by ``-reference_pin``.
That register is chosen over the three corners, where sign-off chooses it at
each corner alone, so port slack can differ from sign-off's by a few ps. The
``func`` and ``bist`` files are identical, because every level's SDC holds
the same clocks and case values in both modes.

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``,
``fakeregfile_32x46``) have a typical Liberty view only, which every corner
uses with a 10% derate. Every figure on a path through a macro is therefore
an estimate, which covers the lane's own timing and the flat timing of the
block. No arc of a hand-off Liberty and no partition budget passes a macro.
The kit has no layout for the macros, so they stand in the GDS as empty
cells, and an LVS of the block can treat them only as black boxes. Their LEF
and Liberty come from the ASAP7 platform of the flow and are not part of the
hand-off.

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

Partition budgets
-----------------

Each partition is signed off alone, with one budget for all of its ports
(``[[timing.port]]`` in ``signoff/pyr_lane.toml`` and
``signoff/pyr_gather.toml``, the same in both). In ``func`` and ``bist`` the
top may use 0.6222 ns of the 888.9 ps period (0.70) before an input reaches
the partition's pin and after an output leaves it, which leaves the partition
0.30 (267 ps) for its own side of each port. The top must also deliver no
input earlier than 30 ps after the edge (0.034 of the period), and may need
no output to hold longer than 30 ps after it. In ``shift`` the top's share is
2.5 ns, half of the 5 ns shift period, with the same 30 ps of hold. Every
budget counts from the mean clock arrival at the partition's registers.

``checks/budgets.sh`` measures what the assembled block leaves. It times the
three levels flat at the slow corner in each mode, in the session of
``checks/flat_timing.tcl`` (the final netlists, sign-off's extracted
parasitics and ``constraints/pyr_top.sdc``), and writes
``doc/budgets/pyr_lane.txt`` and ``doc/budgets/pyr_gather.txt``, with every
lane copy on its own rows. It runs two sessions at a time and takes about
five minutes. It reads ``build/signoff/<level>/`` by default and fails when a
netlist or SPEF there is missing or older than the level's final database
(``--source flow`` reads the final stage's netlist and SPEF instead). The
committed files come from the sign-off layouts of runs 62 (lane), 60 (gather)
and 67 (top). The top's tree and bus stations set every figure in them, so they
are generated again after every rebuild of the top.

A port group is a port name without its bit index. Times at a partition pin
are read at the leaf pins next to the boundary, the loads of an input and the
driver of an output, so the short wire inside up to that cell counts to the
top.

=============  ==============================================================
Column         Content
=============  ==============================================================
``pin_min``,   earliest and latest clock arrival at the partition's
``pin_max``    ``clk_core`` pin, from the edge at the die's ``clk_core`` pin
``regs``       mean clock arrival at the partition's registers, early and
               late averaged, from the same edge
``inside``     ``regs`` less the mean arrival at the partition's pin, which is
               the partition's own tree as the top times it
``max_die``    input: latest arrival over the group's bits; output: earliest
               required time; both from the edge at the die's pin
``max_pin``    ``max_die`` less the mean clock arrival at the partition's pin
``max_dly``    the delay that the partition's SDC would need to show the
               same: ``max_die - regs`` for an input,
               ``period + regs - 25 ps - max_die`` for an output
``min_die``    input: earliest arrival; output: latest hold requirement
``min_pin``    ``min_die`` less the mean clock arrival at the partition's pin
``min_dly``    ``min_die - regs`` for an input, ``regs + 10 ps - min_die``
               for an output
``budget``     the sign-off configuration's value in the mode
``margin``     ``budget - max_dly`` and ``min_dly - budget``, negative where
               the top takes more than the partition was signed off with
=============  ==============================================================

The 25 ps and 10 ps are the setup and hold uncertainty of the partitions'
SDC. ``none`` marks a group without a timed path: an input that the
partition does not read (``pix_last``, ``lane_rsp_valid``) or one held by
case analysis (``test_mode``, ``scan_en``).

The table below gives the worst group of each side, from the files of runs
62, 60 and 67. The ``bist`` figures equal those of ``func``, and the min side
does not depend on the period, so it is the same in ``shift``.

==========  =====  =====  ===================================  ===================================
Partition   Mode   Dir    Largest ``max_dly`` (budget)         Least ``min_dly`` (budget)
==========  =====  =====  ===================================  ===================================
pyr_lane    func   in     511.6 ps (622.2), ``scan_in`` of     18.5 ps (30), ``bist_l0_addr``,
                          lane 2                               lane 3
pyr_lane    func   out    645.1 ps (622.2), ``pix_ready``      -3.2 ps (-30), ``rd_rsp_tile``,
                          of lane 0                            lane 0
pyr_lane    shift  in     2656.6 ps (2500), ``scan_in`` of     as ``func``
                          lane 2
pyr_lane    shift  out    2588.4 ps (2500), ``scan_out`` of    as ``func``
                          lane 2
pyr_gather  func   in     553.6 ps (622.2), ``warp0_req_x``    -11.0 ps (30), ``scan_in``
pyr_gather  func   out    367.6 ps (622.2), ``warp0_rsp_mag``  -25.9 ps (-30),
                                                               ``lane_req_level``
pyr_gather  shift  in     2698.6 ps (2500), ``warp0_req_x``    as ``func``
pyr_gather  shift  out    2512.6 ps (2500), ``warp0_rsp_mag``  as ``func``
==========  =====  =====  ===================================  ===================================

In ``func`` and ``bist`` the gather keeps within its setup budget at every
port, with 68.6 ps left at the warp request inputs. The lane does at every
group but one: lane 0's ``pix_ready`` reaches the top's registers 22.9 ps
later than its budget allows. Lane 2's ``scan_in`` now keeps 110.6 ps of its
budget; in run 64 the top had carried ``scan_in[21]`` round the gather
through five repair buffers, 165.9 ps past it (``runs/closure3.rst``).

On the hold side the lane's BIST address inputs (``bist_l0_addr`` of lane 3)
and the gather's ``scan_in`` arrive up to 11.5 and 41.0 ps earlier than the
30 ps assumed, and every output holds long enough (26.8 ps to spare at lane
0's ``rd_rsp_tile``, 4.1 ps at the gather's ``lane_req_level``). These hold
figures are read at the slow corner only. Flat timing of runs 62, 60 and 67
meets setup and hold in every mode: +3.4 ps setup at the slow corner in
``func`` and ``bist`` and +2.7 ps hold at the fast corner
(``checks/flat_timing.sh``).

In ``shift`` the top passes its test and warp inputs on after the 2.5 ns
outside delay of its own port budget, so the partition pins see them up to
198.6 ps beyond the partitions' 2.5 ns (the gather's ``warp0_req_x``; lane
2's ``scan_in`` 156.6 ps), and the lanes' ``scan_out`` is required up to 88.4
ps sooner. The partitions' own side of these ports is
short. The partitions' sign-off therefore rests on port budgets that the
assembled block does not keep at the ports named above, and only flat timing
covers them.

At the slow corner the lanes' clock pins are reached 178.2 to 202.9 ps after
the edge at the die's pin and the gather's 200.0 to 227.1 ps (run 67). Inside,
the top times the lane's tree at 280.8 to 281.2 ps and the gather's at
260.8 ps. The partitions' latency files give 296.7 and 276.6 ps for the same
trees, since they count the late arrival alone, where the tables average early
and late.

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

What stays open
---------------

These notes describe release 1.0 (commit d6a88d7; ``doc/plan.rst``, Release
1.0), whose release run 68 rebuilt runs 62, 60 and 67 byte for byte, so every
figure given here for those runs is the release's. ``signoff/pending`` holds
every item that is not met, with its figure and cause; these are:

- ``pyr_top:ir``: sign-off reads 4.17% static IR drop on VDD at the lanes'
  centres against 2.5%, where it draws each lane's current on the lane's
  centre line; the item is marked ``tool:``, and the project's floorplan
  check, which loads each partition's own grid, reads 1.35% at the bumps.
- ``clock_slew``: the project's check of the SDC's 80 ps clock-path limit
  reads 108.4 ps in the lane, 156.8 ps in the gather and 129.7 ps at the top,
  each at the input of a clock buffer or a macro clock pin.
- ``utilization``: the top's own cells fill 22.0% of the area left to them
  at the floorplan, 23.9% after placement and 32.5% after routing, against
  54%.

The lane's ``pix_ready`` of lane 0 is required at the top 22.9 ps sooner than
the lane's budget assumes (Partition budgets); flat timing covers it and
meets. The top's verdict is ``SIGNOFF OPEN`` on the IR item alone, so the
block is not signed off as a whole.
