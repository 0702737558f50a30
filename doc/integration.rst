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

Each partition is signed off alone, with one budget for most of its ports
(the ``*`` entries of ``[[timing.port]]`` in ``signoff/pyr_lane.toml`` and
``signoff/pyr_gather.toml``, the same in both) and named entries for the ports
whose hold or setup budget follows the top's own timing. The named entries
repeat the port-specific lines of the partition's SDC, so sign-off holds the
SDC to them. In ``func`` and ``bist`` the
top may use 0.6222 ns of the 888.9 ps period (0.70) before an input reaches
the partition's pin and after an output leaves it, which leaves the partition
0.30 (267 ps) for its own side of each port. The top must also deliver no
input earlier than 30 ps after the edge (0.034 of the period), and may need
no output to hold longer than 30 ps after it. In ``shift`` the top's share is
0.70 of the 5 ns shift period (3.5 ns) in the SDC and in the sign-off
configuration alike, with the same hold budgets. The ports with budgets of
their own are listed under Budgets against the flat run. Every budget counts
from the mean clock arrival at the partition's registers.

``checks/budgets.sh`` measures what the assembled block leaves. It times the
three levels flat at the slow corner in each mode, in the session of
``checks/flat_timing.tcl`` (the final netlists, sign-off's extracted
parasitics and ``constraints/pyr_top.sdc``), and writes
``doc/budgets/pyr_lane.txt`` and ``doc/budgets/pyr_gather.txt``, with every
lane copy on its own rows. It runs two sessions at a time and takes about
five minutes. It reads ``build/signoff/<level>/`` by default and fails when a
netlist or SPEF there is missing or older than the level's final database
(``--source flow`` reads the final stage's netlist and SPEF instead). The
committed files come from the sign-off layouts of run 86, with the budgets of
that time in their budget column. The top's
tree and bus stations set every figure in them, so they are generated again
after every rebuild of the top.

The script fails (exit 1) when any group of any copy has a negative margin in
any mode, with one ``FAIL`` line for each, naming the partition, mode,
instance, group, side and margin. A missing session result, an unparsed line
or a group without a figure fails too, except for the inputs that the sign-off
configuration lists as unread and the pins held by case analysis. Otherwise it
prints ``PASS budgets``.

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
``budget``     the tightest of the sign-off configuration's entries that
               match the group in the mode (the smallest min and the
               largest max), as sign-off takes them
``margin``     ``budget - max_dly`` and ``min_dly - budget``, negative where
               the top takes more than the partition was signed off with
=============  ==============================================================

The 25 ps and 10 ps are the setup and hold uncertainty of the partitions'
SDC. ``none`` marks a group without a timed path: an input that the
partition does not read (``pix_last``, ``lane_rsp_valid``) or one held by
case analysis (``test_mode``, ``scan_en``).

The table below gives the worst group of each side, from the files of runs
62, 60 and 67 (equal to run 68's flat figures), against the budgets of the
current SDC and sign-off configuration. The ``bist`` figures equal those of
``func``, and the min side does not depend on the period, so it is the same in
``shift``.

==========  =====  =====  ===================================  ===================================
Partition   Mode   Dir    Largest ``max_dly`` (budget)         Least ``min_dly`` (budget)
==========  =====  =====  ===================================  ===================================
pyr_lane    func   in     511.6 ps (622.2), ``scan_in`` of     18.5 ps (15), ``bist_l0_addr``,
                          lane 2                               lane 3
pyr_lane    func   out    645.1 ps (693.3), ``pix_ready``      -3.2 ps (-45), ``rd_rsp_tile``,
                          of lane 0                            lane 0
pyr_lane    shift  in     2656.6 ps (3500), ``scan_in`` of     as ``func``
                          lane 2
pyr_lane    shift  out    2588.4 ps (3500), ``scan_out`` of    as ``func``
                          lane 2
pyr_gather  func   in     553.6 ps (622.2), ``warp0_req_x``    -11.0 ps (-15), ``scan_in``
pyr_gather  func   out    367.6 ps (622.2), ``warp0_rsp_mag``  -25.9 ps (-70),
                                                               ``lane_req_level``
pyr_gather  shift  in     2698.6 ps (3500), ``warp0_req_x``    as ``func``
pyr_gather  shift  out    2512.6 ps (3500), ``warp0_rsp_mag``  as ``func``
==========  =====  =====  ===================================  ===================================

In ``func`` and ``bist`` the gather keeps within its setup budget at every
port, with 68.6 ps left at the warp request inputs, and the lane keeps 48.2 ps
at lane 0's ``pix_ready`` against its own 693.3 ps. Lane 2's ``scan_in`` keeps
110.6 ps of its budget. In run 64 the top had carried ``scan_in[21]`` round
the gather through five repair buffers, 165.9 ps past it
(``runs/closure3.rst``).

On the hold side the least margins are 3.5 ps at lane 3's ``bist_l0_addr``
and 4.0 ps at the gather's ``scan_in``. These hold figures are read at the
slow corner only. Flat timing of runs 62, 60 and 67 meets setup and hold in
every mode: +3.4 ps setup at the slow corner in ``func`` and ``bist`` and
+2.7 ps hold at the fast corner (``checks/flat_timing.sh``).

In ``shift`` the top passes its test and warp inputs on after the 2.5 ns
outside delay of its own port budget, so the partition pins see them up to
2698.6 ps after the edge (the gather's ``warp0_req_x``), which is within the
partitions' 3.5 ns by 801.4 ps.

At the slow corner the lanes' clock pins are reached 178.2 to 202.9 ps after
the edge at the die's pin and the gather's 200.0 to 227.1 ps (run 67). Inside,
the top times the lane's tree at 280.8 to 281.2 ps and the gather's at
260.8 ps. The partitions' latency files give 296.7 and 276.6 ps for the same
trees, since they count the late arrival alone, where the tables average early
and late.

Budgets against the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's ports below have budgets of their own, in the lane's SDC and in
named ``[[timing.port]]`` entries of its sign-off configuration, in every
mode. Each was set from the flat run of run 68 with a few ps to spare, and
only ever tightens the uniform budget. The gather keeps the uniform budget at
every port, and the top gives it: the top's stages after placement time each
partition against a slow view in which every input's hold requirement is
raised to the mean clock latency of the partition's registers plus the early
input budget of the partition's sign-off configuration, less the top's own
hold uncertainty, and every input's setup requirement to the core period less
the top's setup uncertainty, that latency and the late input budget
(``flow/scripts/budget_view.py``, which writes
``build/pyr_top/views/<partition>_slow_budget.lib``). The top's hold repair
then builds the delay that the early budget assumes, and the top's setup
checks show where that delay would take an input past its late budget. An
output's early budget cannot go into the view, since a timing arc holds one
delay for early and late paths, so the top's global-route stage gives each
partition output's clock-to-output arc, for early paths at the slow corner
alone, the delay that the budget allows, the mean register latency inside
(from the latency file, less its late derate) plus the top's hold uncertainty
less the early output budget, over the early derate, wherever the view's arc
is longer (``flow/scripts/budget_view.py --floors``,
``flow/pyr_top/grt_after.tcl``). Its hold repair then builds on the top's
side the delay that the budget leaves to the top. The partitions' own views ask only what
their paths need, which in release 1.0's gather view lies 66 to 232 ps below
the early budget, and a top repaired against them gave the gather's
``lane_rsp_*``, ``warpN_req_*`` and ``scan_in`` 5.5, 2.9 and 41.0 ps less
than its 30 ps (run 68). With the hold side alone (trial run 73) the top met
every early budget but took ``warp1_req_y`` 15.1 ps past its late one, which
the setup side is there for. The budget views reach the top's flow only:
sign-off, flat timing and the hand-off read the partitions' own views. The
gather's rows below give what the top gave those ports in run 68, and what a
gather built against them would have needed; a gather built against these
four (run 71) took 4,511 hold buffers at its tree against 2,551 and its
detailed route did not converge.

==============  ===================================================  ==========  ===========
Partition       Ports                                                Side        Budget
==============  ===================================================  ==========  ===========
pyr_lane        ``pix_ready``                                        output max  0.78 of the
                                                                                 period
pyr_lane        ``bist_l0_addr*``, ``bist_l0_op*``,                  input min   15 ps
                ``bist_up_addr*``, ``bist_up_op*``, ``pix_data*``,
                ``rd_req_*``
pyr_lane        ``rd_rsp_*``                                         output min  -45 ps
pyr_gather      ``lane_rsp_*`` (top gives, not set)                  input min   10 ps
pyr_gather      ``warpN_req_*`` but ``warpN_req_ready`` (not set)    input min   14 ps
pyr_gather      ``scan_in*`` (top gives, not set)                    input min   -15 ps
pyr_gather      ``lane_req_*`` (top needs, not set)                  output min  -70 ps
==============  ===================================================  ==========  ===========

The table compares the budget of each port group in ``func`` and ``bist`` with
the flat figure of run 68 (slow corner, from ``checks/budgets.sh --source
flow``, whose figures equal those of the committed files), in the terms of
the budget files: ``max_dly`` and ``min_dly`` of the worst copy, and the
margin between them and the budget. Groups of one kind are joined in a row
under their worst member. In ``shift`` every group keeps at least 801.4 ps of
the 3.5 ns (``warp0_req_x`` of the gather). With these budgets
``checks/budgets.sh`` fails on run 68 at the gather's ``lane_rsp_*``,
``warpN_req_*`` and ``scan_in`` alone. On run 86, whose top was built
against the budget views and the output floors, it fails at two of the
gather's inputs alone, ``warp1_req_x`` by 0.3 ps and ``warp0_req_cam`` by
under 0.05 ps of setup margin, and the least early margin is 29.4 ps
(``lane_req_x``) (``doc/budgets/pyr_gather.txt``).

=========================  ===  ======  ======  ======  ======  ======  ======  ===
Group                      Dir  Setup   Flat    Margin  Hold    Flat    Margin  Run
=========================  ===  ======  ======  ======  ======  ======  ======  ===
``pyr_lane``
``pix_ready``              out  693.3   645.1   48.2    -30.0   78.6    108.6   68
``rd_rsp_*``               out  622.2   206.4   415.8   -45.0   -3.2    41.8    68
``bist_fail``              out  622.2   205.1   417.1   -30.0   76.2    106.2   68
``stat_state``             out  622.2   168.9   453.3   -30.0   78.1    108.1   68
``stat_tile``              out  622.2   165.3   456.9   -30.0   68.8    98.8    68
``scan_out``               out  622.2   443.4   178.8   -30.0   117.8   147.8   68
``pix_data``               in   622.2   228.4   393.8   15.0    25.1    10.1    68
``bist_l0_addr``           in   622.2   193.3   428.9   15.0    18.5    3.5     68
``bist_l0_op``             in   622.2   154.1   468.1   15.0    26.9    11.9    68
``bist_up_addr``           in   622.2   176.1   446.1   15.0    28.2    13.2    68
``bist_up_op``             in   622.2   142.3   479.9   15.0    26.4    11.4    68
``rd_req_*``               in   622.2   186.7   435.5   15.0    27.8    12.8    68
other ``bist_*``           in   622.2   347.8   274.4   30.0    34.2    4.2     68
``pix_tag``                in   622.2   241.2   381.0   30.0    38.4    8.4     68
``pix_first``              in   622.2   229.6   392.6   30.0    64.6    34.6    68
``pix_valid``              in   622.2   212.3   409.9   30.0    73.3    43.3    68
``scan_in``                in   622.2   511.6   110.6   30.0    55.7    25.7    68
``rst_core_n``             in   622.2   379.2   243.0   30.0    170.5   140.5   68
``pyr_gather``
``lane_req_*``             out  622.2   191.1   431.1   -30.0   -25.9   4.1     68
``warpN_rsp_*``,           out  622.2   367.6   254.6   -30.0   62.9    92.9    68
``warpN_req_ready``
``scan_out``               out  622.2   365.1   257.1   -30.0   62.6    92.6    68
``lane_rsp_*``             in   622.2   179.7   442.5   30.0    24.5    -5.5    68
``warpN_req_*``            in   622.2   553.6   68.6    30.0    27.1    -2.9    68
``scan_in``                in   622.2   525.0   97.2    30.0    -11.0   -41.0   68
``rst_core_n``             in   622.2   266.7   355.5   30.0    166.3   136.3   68
=========================  ===  ======  ======  ======  ======  ======  ======  ===

The budget files count every figure from the mean clock arrival at the
partition's registers, but the partition's own timing counts a port delay from
the reference register's late arrival in a setup check and from its early
arrival in a hold check (21.3 ps either side of the mean in the lane at the
slow corner), without the common-path credit that the flat run takes. For the
special budgets the two views were therefore also compared bit by bit, the
partition's own slack at each port (run 68 netlist and SPEF, ``func``)
against the flat slack through the same pin at the slow and the fast corner.
A budget is as strict as the flat run where its own slack is no larger than
the flat slack. Each budget below takes the stricter of the two views.

- ``pix_ready``: the top's pixel feed turns the ready into the load enable of
  its pair register, and the enable crosses to the feed's FIFO in the south
  band and back, 602 ps of the 645.1 ps. With the uniform 622.2 ps the lane
  kept 66.6 ps alone against 3.4 ps flat, so its own timing needs 685.4 ps to
  be as strict as the flat run.
- The lane's early input groups fall up to 5.6 ps (``bist_l0_addr``, fast
  corner) short of 30 ps of hold in the lane's own view, but the budget files
  give 18.5 ps at lane 3's ``bist_l0_addr`` and 28.2 ps at ``bist_up_addr``,
  so the groups, ``bist_up_addr`` with them, count on 15 ps. The read
  responses need up to 14.8 ps (``rd_rsp_tile``, slow corner) more hold at the
  top than 30 ps.
- The gather's ``lane_rsp_*`` inputs fall up to 16.3 ps short of 30 ps
  (``lane_rsp_data[867]``, fast corner) and its ``warpN_req_*`` inputs up to
  12.5 ps (``warp1_req_x[3]``, fast), which leave 13.7 and 17.5 ps. Its
  ``scan_in`` falls 34.3 ps short at the slow corner (``scan_in[3]``), which
  would leave -4.3 ps, but the budget files give -11.0 ps. Its ``lane_req_*``
  outputs must hold 35.0 ps longer at the slow corner (``lane_req_level[1]``),
  so the top needs -65.0 ps. At the fast corner the same outputs fall only
  3.7 ps short, but one budget serves every corner.

With the budgets of the first table the partitions of run 68 keep the
following slack alone (worst bit of each group, ``func``, run 68 netlist and
SPEF). Run 68's partitions were not built against them. The lane of run 71
was, and meets them in its own sign-off (``pix_ready`` +12.4 ps).

==============  ==================  ======  ========  ======  ======  ========
Partition       Ports               Side    Slow      Typ.    Fast    Worst bit
==============  ==================  ======  ========  ======  ======  ========
pyr_lane        ``pix_ready``       setup   -4.5      \-      79.5    \-
pyr_lane        early inputs        hold    25.9      \-      1.9     ``pix_data[0]``
pyr_lane        ``rd_rsp_*``        hold    56.8      \-      4.6     ``rd_rsp_data[97]``
pyr_gather      ``lane_rsp_*``      hold    -7.7      -7.9    -9.7    ``lane_rsp_data[662]``
pyr_gather      ``warpN_req_*``     hold    11.5      -0.1    -2.6    ``warp1_req_tag[5]``
pyr_gather      ``scan_in*``        hold    -24.2     -30.0   -32.5   ``scan_in[5]``
pyr_gather      ``lane_req_*``      hold    7.7       -16.5   -34.5   ``lane_req_x[12]``
==============  ==================  ======  ========  ======  ======  ========

The gather keeps its setup slack at every port, since its setup budgets are
unchanged. Its least own setup slack on these groups is 10.7 ps at the slow
corner (``scan_in[0]``). The lane was timed alone at the slow and the fast
corner only, and the worst bit is that of the fast corner. The gather's
``lane_req_*`` figure is also about 31 ps stricter than the flat run at the
fast corner, since one budget serves every corner.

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
