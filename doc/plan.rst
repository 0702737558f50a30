Plan of the pyramid and gradient unit
=====================================

The pyramid and gradient unit (``pyr_top``) is the block of the visual
odometry processor that turns the tiles of four cameras into four-level image
pyramids with gradients and serves bilinear quad reads to the warp engine. It
is built in ASAP7 for a core clock of 1.125 GHz, at about 120,000 placed cells
and 40 SRAM macros, from three levels of hierarchy.

==============  ======  ========================================================
Level           Copies  Content
==============  ======  ========================================================
``pyr_lane``    4       pyramid build of one camera, its ten SRAM macros with
                        their BIST collars, and the quad read port
``pyr_gather``  1       the two warp-engine ports, lane arbitration, quad
                        realignment and bilinear interpolation
``pyr_top``     1       tile splitter, bus stations, register ring node, BIST
                        controllers, reset synchronizers and clock distribution
==============  ======  ========================================================

The lane and the gather are hardened partitions. The lane is one design placed
four times, one copy per camera, and holds every macro of the unit.

Tiles come from the fabric's read DMA on one 96-bit valid and ready stream,
eight 10-bit pixels a beat. A tile is 32 x 32 pixels with a 2-pixel apron on
every side, 36 x 36 pixels in raster order. The splitter in the top registers
each beat, writes it into a two-beat FIFO for the lane of its camera and
serializes it into pixel pairs. The lane takes one pair a cycle, keeps the four
rows above the current one in its level-0 line buffer, and computes the
gradients and squared magnitude of the inner 32 x 32 pixels. A 5-tap binomial
blur with 2:1 decimation gives level 1 (16 x 16), level 2 (8 x 8) and level 3
(4 x 4), each with its own gradients. Every pixel of every level is packed into
one 64-bit word and written to the banks. The tile becomes readable after the
last bank write of its build.

On the read side each warp port takes a request with sub-pixel x and y, a
level, a camera and a tag. The gather decodes the request, arbitrates for the
lane of the camera and sends a quad read through a bus station in the top. The
lane reads one word from each of four banks and returns 256 bits through a
second station. The gather realigns the four words to quad order, interpolates
intensity and both gradients in x and then in y, takes the magnitude of the
nearest pixel, and presents the response 16 cycles after it accepted the
request.

Release 1.0
-----------

Release 1.0 is commit d6a88d7. Its figures come from run 68, ``make signoff``
on a clean checkout of that commit with an empty ``build/`` folder
(``runs/release.rst``), which built every level from synthesis to GDS, signed
off each level and ran the project's own checks. Every database and netlist
of run 68 came out byte for byte that of run 62 (lane), run 60 (gather) and
run 67 (top), its SPEF and GDS files apart from their date fields, so the figures that the documents give for those runs are the
release's.

==============  ====================  ==========================================
Level           Sign-off (run 68)     Open
==============  ====================  ==========================================
``pyr_lane``    ``SIGNOFF PASS``      the project's clock-path slew, 108.4 ps
``pyr_gather``  ``SIGNOFF PASS``      the project's clock-path slew, 156.8 ps
``pyr_top``     ``SIGNOFF OPEN``      IR drop (``tool:``), the project's
                                      clock-path slew, 125.3 ps, and the top's
                                      utilization, 32.5%
==============  ====================  ==========================================

The unit is therefore **not signed off** at release 1.0: the top's verdict is
open on the IR item, a fault of the sign-off command that the project's
floorplan check stands in for, and two of the project's own targets are
missed. Each miss stands in ``signoff/pending`` with its figure, its cause and
the attempts behind it.

Clocks, resets and modes
------------------------

=============  ======  ================================  =======================
Clock          Level   Period                            Domain
=============  ======  ================================  =======================
``clk_core``   all     888.9 ps (1.125 GHz) in ``func``  every partition and the
                       and ``bist``, 5 ns in ``shift``   top's core logic
``clk_ring``   top     10 ns in ``func`` and ``bist``,   the ring node,
                       5 ns in ``shift``                 asynchronous to
                                                         ``clk_core``
=============  ======  ================================  =======================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
the fast corner (FF, 0.77 V, 0 C). Every clock carries 25 ps of setup and 10 ps
of hold uncertainty, and cells and nets get a 5% derate, early and late, for
OCV. The macros have a typical view only, so their instances are derated by
10% instead. Every path between ``clk_ring`` and ``clk_core`` passes a
synchronizer (``pyr_sync``) or a handshake that holds its data stable
(``pyr_cdc_handshake``), and is bounded to one core period (0.889 ns) without
clock latency and without a hold check.

``rst_core_n`` is asynchronous at the top pin. The top passes it through a
two-stage synchronizer and one more register, which drives ``rst_core_n`` of
every partition. A partition registers that input once and resets from the
registered copy. The top's own core logic takes its reset one register later
as well, so every level enters and leaves reset on the same ``clk_core`` edge:
each lane's BIST controller and bus stations from a register of their own
beside that lane, the splitter and the bridges from one more.
Every ``ready`` and every accepting register is held by its local reset, so no
port takes a transfer while the logic behind it is in reset. ``rst_ring_n``
passes a two-stage synchronizer on ``clk_ring`` and resets the ring node. Each
reset, synchronized into the other domain, also holds that domain's side of
the two clock-domain handshakes, so a reset of one domain alone leaves no
transfer half done.
In test mode each synchronizer output is replaced by its pin. The minimum
length of each reset is given in the interface specification, section "Reset
behaviour".

The unit is signed off in three modes. Each mode sets the clock periods and
the case values below. The ring domain lives in the top alone, so each partition has the one clock
``clk_core``.

=========  ==============  ==============  =============  ===========  =================
Mode       ``clk_core``    ``clk_ring``    ``test_mode``  ``scan_en``  ``bist_mode`` at
                                                                       each lane
=========  ==============  ==============  =============  ===========  =================
``func``   888.9 ps        10 ns           0              0            not set
``shift``  5 ns            5 ns            1              1            not set
``bist``   888.9 ps        10 ns           0              0            not set
=========  ==============  ==============  =============  ===========  =================

In ``bist`` the collars own the macros and the sequencers run at the full core
clock. ``bist_mode`` is driven by the BIST controller of each lane in the top.
Inside the lane the collars' select is a register behind ``bist_mode``, so a
case value on the pin would not reach the multiplexers, and no SDC sets one.
``func`` and ``bist`` therefore time the functional and the BIST legs together
and give the same reports. The macro path report holds the select register's
output to each value in turn and times the two legs apart
(``runs/macro_paths.rst``).

``clk_core`` enters at the north edge next to the channels. The top carries it
on a balanced trunk down the two channels to the clock pins of the five
partitions and to its own registers, and each partition builds its own tree
from its pin. A partition register is therefore later than the pin by the
partition's tree. The top gives each of its registers a latency equal to the
mean register latency of the partition that register talks to, taken from that
partition's timing view at each corner, so that a bus station and its partition
register are clocked together and the boundary needs no hold repair (design
review R9). ``clk_ring`` enters at the north edge as well and clocks the ring
node alone.

Clock tree sizing
~~~~~~~~~~~~~~~~~

The SDC limits every clock path to 80 ps of slew, and the tree must meet that
at the slow corner. The tree is sized to 72 ps on the table of
``flow/scripts/clock_table.tcl`` (``runs/clock_table.txt``), which keeps a
tenth of the limit for the difference between one wire and a routed net. The
table gives the far-end slew of each clock buffer on one wire of M5, M6 or M7
at the extraction rules' resistance and capacitance, with 60 ps at the
buffer's input and the load lumped at the far end. A register's clock pin is
taken at 0.604 fF and a macro clock pin at 25 fF. M5 has the highest
resistance of the three and sets the limits below.

=============================  ===============  ===============
Load at the far end            BUFx12 (um)      BUFx24 (um)
=============================  ===============  ===============
8 registers                    80               85
16 registers                   65               70
24 registers                   50               60
10 fF of buffer inputs         65               70
one macro clock pin            35               40
two macro clock pins           5                20
=============================  ===============  ===============

The tree follows from these lengths:

- A leaf takes at most 32 registers within a span of 35 um (x plus y, its
  buffer included), so no register is further than 35 um of wire from its
  BUFx12, inside the 40 to 50 um that the table gives for 24 to 32
  registers. The tree builder's clusters hold 24. A leaf with more registers
  or a wider span after the tree builder is split by halving its registers
  along the wider side until each group holds at most 24 within 35 um, and
  each group gets a buffer of its own at its centre. The buffer hangs on the
  nearest net of the level above within 50 um that drives fewer than 12
  buffers (14 fF of inputs), or else on the leaf's own buffer.
- A branch net whose buffers spread more than 75 um gets one more level of
  group buffers, each group within half of that, so that no branch wire is
  longer than the 65 um that a BUFx12 drives to the next buffer. The group
  buffers hang on the branch net, which therefore still spans their centres;
  where those spread more than 75 um with the driver, a group buffer stands
  no further than 37.5 um from the driver, on the line to its group's centre,
  and its own net covers the rest, so that the tree keeps its depth. Feeding
  such groups through repeaters instead (one every 50 um, as below) was tried
  on run 72's placement of the top and spread its registers' arrivals from 71
  to 98 ps. A clock gate's tree is built again from its registers in the same
  way, and a level of it whose buffers stand more than 50 um from their driver
  gets repeaters, the same number on every branch.
- No group, leaf or balancing move hangs on a net on the far side of a
  partition, since the partitions take every clock layer: at the top a west
  channel leaf on an east channel branch was routed round the gather.
- The trunk from a clock port repeats every 45 um in the partitions. At the
  top, the trunk to the partitions' clock pins repeats every 30 um.
- Every macro clock pin has its own BUFx24 beside it, since one buffer
  reaches only 5 to 20 um of wire with both pins of a register file. A macro's
  buffer more than 50 um from the net it taps is fed through repeaters, one
  every 50 um.

The tree builder itself runs with BUFx12 and a BUFx24 at the root. It leaves
the few hundred registers of a clock gate unclustered (their leaves spread up
to 113 um in the gather), so the bounds above are applied to its result in
``flow/scripts/cts.tcl``, and the balancing moves that follow keep a leaf
within 35 um and 32 registers.

The registers' clock pins must also stay within 60 ps at the typical corner.
Where half of a leaf's load is the tree builder's dummy loads, the far end of
its wire slews more at the typical corner than at the slow one: the gather's
leaf ``clksplit4814`` read 64.3 ps at the typical corner and under 70 ps at the
slow one in run 72. After routing, ``flow/scripts/eco_clock.tcl`` times the
extracted wires at the typical corner and steps such a leaf's dummy loads down
in size, the largest first, until its pins are within 57 ps; the ECO then
legalizes them and routes their nets again.

Latency
-------

A warp request accepted on edge 0 is valid at the response pins from edge 16
when it meets no contention, and each cycle lost to contention adds one. The
warp ports pass through the top on buffers only, so the gather's port register
is the accepting register. Seventeen registers span the sixteen edges.

====  ======  ==================================================================
Edge  Level   Register loaded
====  ======  ==================================================================
0     gather  port register, which accepts the request
1     gather  decode, range check and lane arbitration
2     gather  request output register
3     top     request bus station
4     lane    request input register
5     lane    bank addresses
6     macro   address at the macro pins, through the collar multiplexers
7     lane    read data register at the macros
8     lane    level select and read output register
9     top     read data bus station
10    gather  lane input register
11    gather  lane select for each port and realignment to quad order
12    gather  interpolation in x, first cycle
13    gather  interpolation in x, second cycle
14    gather  interpolation in y, first cycle
15    gather  interpolation in y, second cycle
16    gather  response register, valid at the pins
====  ======  ==================================================================

Every lane has exactly one bus station in each direction, so the four lanes
have the same latency however far they lie from the warp pins. The lane checks
its state for a request in the cycle after edge 4 and answers on edge 8, four
cycles after its input register.

Throughput and build time
-------------------------

At ``PIXELS_PER_CYCLE = 2`` a tile of 1,296 pixels enters a lane as 648 pixel
pairs, one a cycle. The build pipeline advances on one enable, which is on
while a pair enters and while the pipeline flushes after the last pair, so pair
p is processed in build cycle p whatever the stalls. The last bank write of a
build falls in build cycle 645 + D, where D is the write delay of the upper
levels (at most 24, fixed by the lane's write schedule below).

The tile time is counted from the edge that accepts the first beat of a tile at
``tile_ready`` to the edge on which the lane turns ``READY``. Let S be the
number of edges from that first beat to build cycle 0 (the skid buffer,
the lane's FIFO, the pair serializer and the lane's input register). With an
unbroken flow of pairs, and a first beat taken after the lane's previous tile
is ``READY``, the tile time is

::

   T = S + 647 + D  <=  700 cycles,  so  S + D <= 53

The two edges after build cycle 645 + D are the write register's, at the end
of that cycle, and the macro's write edge, on which the lane turns ``READY``.
With D at its limit of 24 the splitter may take up to 29 edges, several times
what its registers need. Each cycle in which the lane has no pair adds one
cycle to T, because the build enable is off. The lane takes no pair after the
edge that takes pair 647 until it turns ``READY``, so a first beat that reaches
the lane sooner waits for that ``READY``, and the wait adds to T as well.

One beat carries four pairs, so a lane runs without gaps when it gets one of
its beats every four cycles. The stream carries at most one beat a cycle, 8
pixels, which is exactly four lanes at 2 pixels a cycle. A beat whose lane FIFO
is full holds the stream, and the FIFO fills while a first beat waits for the
previous ``READY`` of its lane. To keep all four lanes at full rate the source
therefore interleaves cameras and starts a camera's next tile after its
previous tile is ``READY``.

At ``PIXELS_PER_CYCLE = 1``, which the statement of work accepts if trial
synthesis calls for it, the input alone takes 1,296 cycles and a tile takes
about 1,350 cycles.

Memories
--------

Each lane holds ten macros, each behind a wrapper that contains its BIST
collar.

=====================  =====================  =====  =============  ===========  ======================
Use                    Macro                  Count  Size (um)      Words used   Wrapper
=====================  =====================  =====  =============  ===========  ======================
level 0                ``fakeram_256x64``     4      16.72 x 42.0   256 of 256   ``pyr_sram_256x64``
levels 1 to 3          ``fakeram7_128x64``    4      16.72 x 21.6   84 of 128    ``pyr_sram_128x64``
level-0 line buffer    ``fakeregfile_32x46``  2      6.08 x 16.8    18 of 32     ``pyr_rf_32x46``
=====================  =====================  =====  =============  ===========  ======================

The 256x64 and 128x64 macros are single-port (1RW) and the register files have
one read and one write port. Level 0 has 32 x 32 = 1,024 pixels, which fill the
four 256-word banks. Levels 1 to 3 have 256, 64 and 16 pixels, so each upper
bank holds 64 + 16 + 4 = 84 words. A line-buffer word holds two pixels of two
earlier rows (40 of its 46 bits), the two register files together give the four
rows above the current one, and a row of 36 pixels takes 18 words. The macros
cover 4 x 702.2 + 4 x 361.2 + 2 x 102.1 = 4,458 um2 in a lane and 17,830 um2
in the unit.

Level 0 uses bank ``{y[0], x[0]}``, so any quad reads one word from each bank.
The upper levels share their four banks, and the map must keep every quad of
each level conflict-free and also keep apart the writes of different levels
that fall in one build cycle. Their bank index is an XOR of coordinate and
level bits, found by coloring the conflict graph of the fixed write schedule,
following the multi-bank storage scheme of "Research on Reconfigurable NTT
Arithmetic Unit and Efficient Scheduling Algorithm for Lattice Post-Quantum
Cryptography" (Acta Electronica Sinica, 2025), section 5, the multi-bank
storage scheme based on the coloring algorithm. The schedule and the map are
given with the lane below. The reference model proves the map over every quad
and every cycle of a tile, and the testbench asserts that no two writes reach
one bank in one cycle.

The collar multiplexes address, data and enables between the functional path
and the BIST command, registers read data straight from the macro pins, and
compares it with the expected value in the next cycle. The read data pins feed
that register and nothing else.

The kit's simulation models cannot be used. The 256x64 model ORs each write
into the old word and starts as X, so a second tile is stored as the OR of both
and every macro fails March C-. Neither it nor the 32x46 register file's model
parses in Icarus or Yosys, and the 128x64 model is empty. The project therefore
has its own model of each macro, written from its Liberty pins. It overwrites
the word, returns the old word during a write, gives X after a cycle without a
read and holds X at power-up. The macros' Liberty is typical only (TT, 0.7 V,
25 C). Every result that rests on these models or on that timing is an
estimate and is marked so.

Floorplan
---------

The die is a rectangle of about 2:1. The four lanes form a 2 x 2 array and the
gather fills the centre column between them. The one lane design is mirrored
or turned so that every copy has its ports on the short edge that faces the
gather.

======  ==========  ===========  ============================================
Lane    Position    Orientation  Macro row
======  ==========  ===========  ============================================
0       north-west  ``MX``       along the north edge
1       north-east  ``R180``     along the north edge
2       south-west  ``R0``       along the south edge
3       south-east  ``MY``       along the south edge
======  ==========  ===========  ============================================

::

                north: clk_core, clk_ring, resets, ring_, test_mode, scan_en, scan_
   +---------------------------+   +------+   +---------------------------+
   | [macro row]        lane 0 |   |      |   | lane 1        [macro row] |
   |  logic            ports > | c |gather| c | < ports            logic  |
   +---------------------------+ h |      | h +---------------------------+
   |  logic            ports > | a |      | a | < ports            logic  |
   | [macro row]        lane 2 | n |      | n | lane 3        [macro row] |
   +---------------------------+   +------+   +---------------------------+
                south: tile_, warp0 request, warp0 response, warp1 request, warp1 response

Inside a lane the ten macros stand in one row along the lane's outer long
edge: the four level-0 banks, two stacked pairs of upper banks and the stacked
pair of register files. Each level-0 bank stands next to the upper bank of the
same index, because the read select pairs them. The row is 4 x 16.72 + 2 x
16.72 + 6.08 = 106.4 um wide and 2 x 21.6 = 43.2 um deep. Along the lane's
152 um edge this leaves about 45 um, so the six gaps are about 7 um wide with
a small margin at the ends. All macro pins are on one edge, on M4, and M1 to
M4 are blocked over a macro. The gaps open onto the logic, so no macro net
crosses another macro. The collars and the read port are placed on the logic
side of the row.

The two channels between the lanes and the gather are at most 12 um wide. They
hold the bus stations, the BIST controllers next to their lanes, the splitter
and the ring node, so that the top's own cells fill them. Each station bit
stands at the height of the lane pin that faces its gather pin, so that both
of its wires cross the channel straight. Narrow bands along
the north and south edges hold the top's port buffers and are the only places
where top-level signals cross the centre column sideways, because a partition
leaves only M7, which runs north and south, to the top.

The south edge carries, from west to east, the tile stream, the ``warp0``
request, the ``warp0`` response, the ``warp1`` request and the ``warp1``
response, each group in the warp engine's order. The order is kept in the
pin-order file of the top. A warp port has 40 request and 88 response pins, so
the two ports have 256 pins, which need 256 x 2 x 48 nm = 24.6 um of the
gather's south edge at every second M5 track. The lane's 392 pins need
392 x 2 x 48 nm = 37.6 um of its 86 um short edge at every second M4 track.
``clk_core``, ``clk_ring``, the resets, the ring ports and the test pins are on
the north edge near the channels.

=========  ================  ==================  ================================
Level      Signal layers     Supply layers       Note
=========  ================  ==================  ================================
lane       M1 to M6          M6                  M1 to M4 blocked over macros
gather     M1 to M6          M6
top        M1 to M7          M8 and M9           crosses partitions on M7 only
=========  ================  ==================  ================================

The outline is sized from 54% utilization at every level, counting cells and
macros, with 0.12 um2 a cell after scan, clock tree and repair. The top's
utilization counts its cells over the core area outside the partitions,
channels and bands included. The areas below are first cuts. They are
replaced by the areas of the first synthesis, and the outline is fixed at RTL
freeze.

======  =======  ==============  ===========================  =================
Level   Cells    Macros (um2)    Area at 54% (um2)            Shape (um)
======  =======  ==============  ===========================  =================
lane    22,000   4,458           (2,640 + 4,458) / 0.54
                                 = 13,144                     about 152 x 86
gather  22,000   0               2,640 / 0.54 = 4,889         about 29 x 173
top     10,000   0               1,200 / 0.54 = 2,222         two channels of
                                                              about 6.5 um
die     120,000  17,830          4 x 13,144 + 4,889 + 2,222
                                 = 59,689                     about 346 x 173
======  =======  ==============  ===========================  =================

At 2:1 the die height is the square root of 59,689 / 2, which is 172.8 um, so
the die is about 346 x 173 um. Two lanes of 86 um fill the height, and two
lanes of 152 um and a gather of 29 um leave 346 - 304 - 29 = 13 um, two
channels of about 6.5 um against the limit of 12 um. The first cut puts the
whole area of the top into the channels. The bands are sized from the top's
port buffers when the outline is fixed, and the gather is shortened by their
height.

The first synthesis replaces the estimates with these areas (Yosys, slow
corner, before scan and placement, from ``build/<level>/reports/synth.txt``).
The lane keeps ``PIXELS_PER_CYCLE`` at 2, since its 21,162 cells are the
nearest to the planned 22,000.

======  =======  ======  ===============  ==========================  ================
Level   Cells    Flops   Cell area (um2)  Area at 54% (um2)           Placed core (um)
======  =======  ======  ===============  ==========================  ================
lane    21,162   4,609   2,986            (2,986 + 4,458) / 0.54
                                          = 13,785                    159.8 x 90.2
gather  19,499   4,190   3,063            3,063 / 0.54 = 5,672        34.4 x 181.4
top     9,975    3,098   1,525            1,525 / 0.54 = 2,824        378.5 x 195.5 die
die     114,122  25,724  16,532 + 17,830  4 x 13,785 + 5,672 + 2,824
                                          = 63,636                    about 357 x 178
======  =======  ======  ===============  ==========================  ================

At 2:1 the measured areas give a die of about 357 x 178 um. The floorplan
scripts size each partition from its own synthesized area at 54% and place
the levels in a die of 378.5 x 195.5 um, whose north and south bands carry
the east-west crossings of the top. Without the bands the channels did not
route (``runs/top_placement.rst``), and channels of 6.2 um did not either,
since every lane pin that talks to a band runs the length of its channel
(``runs/top_route.rst``).

The specification's locked limits hold each level's cell count to a ceiling
of twice its estimate (44,000 for the lane and the gather, 20,000 for the
top), because synthesis settings alone move a count by half. The estimates
themselves are met: 21,162, 19,463 and 10,456 cells against about 22,000,
22,000 and 10,000 (the top had 9,975 before its skid buffer).

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section, and the outline is
fixed with it. A later RTL change needs a reason from a report, a review or a
failing test, and the change and its reason are recorded in ``runs/``.

=============  ====================  ===========================================
Level          Outline (um)          Utilization at the floorplan
=============  ====================  ===========================================
lane           160.866 x 91.260      54.0% (cells 3,322 um2, macros 4,458 um2)
gather         35.478 x 182.520      53.9% (cells 3,366 um2)
top            378.486 x 195.480     own cells 21.4% of the area outside the
                                     partitions
=============  ====================  ===========================================

The die is 1.94:1. The partitions are sized from their synthesized areas at
54%. The top is sized by the partitions, its two channels of 10.10 um and its
north and south bands of 5.94 um, so its own cells fill only about a quarter
of the area that is left to them. After routing (run 38) the top's own cells
took 2,202 um2 of the 6,600 um2 left to them (33.4%); at 54% they would need
4,077 um2. The channels and bands are set by the wiring that crosses them
instead. In run 38's global route up to 268 nets crossed a channel at one
height (M3, M5 and M7 give a 10.10 um channel about 520 vertical tracks once a
fifth is kept back), and up to 242 nets crossed a band at one place (M2, M4
and M6 give a 5.94 um band about 295 horizontal tracks), so the bands run at
about 82% of their capacity and the channels at about 52% before the channels'
own cells and clock wires. Channels of 6.21 um did not route (run 29), and
9.0 um routed globally only without the tree and hold cells (run 30). Narrower bands and channels did not route,
and the top's own utilization stays an open item. The channels were widened
from 6.21 um after RTL freeze, since global routing failed in them; the
partitions' outlines did not change.

Power
-----

``VDD`` and ``VSS`` enter through a flip-chip bump array, each rail on a 50 um
pitch, which puts about 7 x 3 bumps of each rail over the die. For IR drop
each bump is modelled as its 16 um pad, with source points on the M9 straps
under it. The top carries the supplies on M8 and M9, which hold no signals,
down to the partitions, which bring their supplies out on M6.

Static IR drop is held within 3% of the supply on each rail. The drops of the
levels add, so the limit is split into 0.5% inside each partition and 2.5% at
the top (3.5 mV and 17.5 mV at the typical corner's 0.7 V). The top's share is
the larger because the macro load, concentrated in the macro rows, is carried
from the bumps through the top's grid. The drop is first checked at the
floorplan with the macro load alone.

The macro load is an estimate of 3 mW for each active 256x64 macro and 2 mW for
each smaller one. A lane draws 4 x 3 + 6 x 2 = 24 mW, and the 40 macros draw
4 x 24 = 96 mW, about 137 mA at 0.7 V. The power of the logic comes from the
activity of the sustained workload run.

Test
----

Every flop is on a scan chain of at most 800 flops, and no chain leaves its
level. The number of chains of a level is the flop count at its first synthesis
divided by 800 and rounded up. The port tables below reserve 8 chains for a
lane and 6 for the gather, room for 6,400 and 4,800 flops. Each partition
chain has its own pair of ``scan_in`` and ``scan_out`` pins at the top, which
with these counts makes 38 pairs for the partitions and one more for each
chain of the top. Scan is inserted after synthesis by the project's own script
on the database, which swaps every ``DFFHQNx*`` for the ``SDFH*`` cell of the
same drive and stitches the chains. The ``SDFH*`` cells have no reset pin, so
no flop has an asynchronous reset. Chains shift at 5 ns, and the test pins are
timed with half that period, 2.5 ns, outside.

Clock gates are ``ICGx*`` cells behind the wrapper ``pyr_clock_gate``, with
``SE`` tied to ``scan_en``, so that every gated flop shifts. They gate the data
registers of the bus stations, the line buffers of levels 1 to 3 and the
interpolation pipeline.

Memory BIST runs March C- with a solid background on every selected macro, ten
operations a word, one operation a cycle. A lane has one sequencer for each
macro size, and all of them run in parallel, as do the four lanes. The
256-word banks set the time at 10 x 256 = 2,560 cycles plus the drain of the
read pipeline and the command and compare registers, about 2,600 cycles
against the limit of 6,000. The 128-word banks take 1,280 cycles and the
register files 320. A start and every done and fail bit go over the register
ring, per macro.

Budgets
-------

=====================  ==========================================  ==================================
Item                   Budget                                      Derivation
=====================  ==========================================  ==================================
core clock             888.9 ps at SS, 0.63 V, 100 C, 5% OCV,      1 / 1.125 GHz, 863.9 ps after
                       25 ps setup uncertainty, hold at SS and     uncertainty
                       FF with 10 ps
macro read             218 ps clock to data, plus 10% for the      218 x 1.10 = 240 ps
                       typical-only view
warp ports             355 ps outside, in and out                  888.9 - 355 - 25 = 509 ps inside
tile stream            445 ps outside                              888.9 - 445 - 25 = 419 ps inside
ring pins              5 ns outside, against ``clk_ring``          half of 10 ns
test pins              2.5 ns outside in ``shift``                 half of 5 ns
partition ports        port to its register within 30% of the      0.30 x 888.9 = 267 ps inside,
                       period inside the partition, and 30 ps of   622 ps for the top; a register's
                       hold at each input                          clock to output at FF
crossings              at most one core period (0.889 ns) on any   without clock latency
                       path between ``clk_ring`` and ``clk_core``
SLVT                   at most 35% of the cells of each level
utilization            54% at each level                           sets the outline
channels               at most 12 um                               first cut 6.5 um
IR drop                3% per rail, 0.5% in a partition and 2.5%   3.5 mV and 17.5 mV at 0.7 V
                       at the top
macro power            3 mW per 256x64, 2 mW per smaller macro     96 mW for 40 macros, an estimate
scan                   at most 800 flops a chain
BIST                   all 40 macros within 6,000 cycles           about 2,600 cycles
build                  700 cycles a tile at                        S + 647 + D
                       ``PIXELS_PER_CYCLE = 2``
gather latency         16 cycles without contention                17 registers
=====================  ==========================================  ==================================

Partition ports
---------------

``pyr_lane``
~~~~~~~~~~~~

=====================  =====  ====  ============================================
Port                   Dir    Bits  Description
=====================  =====  ====  ============================================
``clk_core``           in     1     core clock
``rst_core_n``         in     1     synchronous reset, active low, registered
                                    once inside the lane
``pix_valid``          in     1     a pixel pair is offered
``pix_ready``          out    1     the pair is taken on this edge, from a
                                    register; 0 in reset, while ``bist_mode``
                                    is 1, and from the edge that takes pair 647
                                    until the lane is ``READY``
``pix_data``           in     20    [9:0] the even column, [19:10] the odd one
``pix_first``          in     1     first pair of a tile; always starts a new
                                    build and abandons one in progress
``pix_last``           in     1     last pair of a tile; not used, the lane
                                    counts 648 pairs
``pix_tag``            in     8     tile tag, taken with the first pair
``rd_req_valid``       in     1     a quad read
``rd_req_level``       in     2     level
``rd_req_x``           in     5     quad origin ``qx``, at most ``size - 2``
``rd_req_y``           in     5     quad origin ``qy``, at most ``size - 2``
``rd_rsp_valid``       out    1     answer, four cycles after the request
                                    enters the lane's input register
``rd_rsp_status``      out    2     0, 2 or 3 as at the warp ports, 0 without
                                    an answer
``rd_rsp_data``        out    256   the word of bank b in [64b+63:64b] with
                                    status 0, otherwise 0
``rd_rsp_tile``        out    8     resident tile tag with status 0 and 2,
                                    otherwise 0
``bist_mode``          in     1     the lane is in BIST; a rise aborts a build
``bist_select``        in     10    macros under test, index m as in the ring
                                    registers
``bist_l0_op``         in     2     0 idle, 1 write, 2 read, for the four
                                    256x64 banks
``bist_l0_addr``       in     8     word address
``bist_l0_data``       in     1     background bit, copied to all data bits,
                                    written or expected
``bist_up_op``         in     2     the same for the four 128x64 banks
``bist_up_addr``       in     7
``bist_up_data``       in     1
``bist_lb_op``         in     2     the same for the two 32x46 register files
``bist_lb_addr``       in     5
``bist_lb_data``       in     1
``bist_fail``          out    10    sticky fail of macro m, from a register
``stat_state``         out    2     0 empty, 1 building, 2 ready, 3 BIST
``stat_tile``          out    8     resident tile tag, kept through BIST and
                                    0 after reset
``test_mode``          in     1     not used in the lane
``scan_en``            in     1     test pin of the line-buffer clock gates
``scan_in``            in     8     chain inputs (count set at first synthesis)
``scan_out``           out    8     chain outputs, tied low in the RTL
=====================  =====  ====  ============================================

Every input enters a register at the port and every output leaves one. Only
the state, the resident tag and ``pix_ready`` are computed from port signals,
through at most two gates. A request is checked against the state once, in the
cycle after it enters the input register. Only in ``READY`` are the four banks
of its level read. Otherwise no macro is read and the answer has status 2 with
the resident tag (building or BIST) or status 3 with tag 0 (empty).

The lane registers ``bist_mode`` and enters state ``BIST`` on the same edge.
Each collar takes its macro one edge later, so that a read granted in the last
cycle before still reaches the macro, and clears its fail bit on that edge.
Let ``bist_mode`` be 1 at the port from the cycle after edge E. A BIST command
may then be at the port from the cycle after edge E+1 on, while ``bist_mode``
is 1. A command at the port in the cycle after edge C is registered on C+1 and
reaches the macro pins on C+2. The read data register loads on C+3, the compare
sets the collar's fail bit on C+4, and ``bist_fail`` shows it from C+5. An
unselected macro is neither written, read nor compared. When ``bist_mode``
falls the lane becomes ``EMPTY`` on the next edge and waits for a first pair.

``pyr_gather``
~~~~~~~~~~~~~~

The gather has ``clk_core``, ``rst_core_n``, the two warp ports exactly as at
the top, the scan ports (6 chains at first) and the lane ports below, each
lane n in the n-th field of the packed vector.

=====================  =====  ====  ============================================
Port                   Dir    Bits  Description
=====================  =====  ====  ============================================
``lane_req_valid``     out    4     one a lane
``lane_req_level``     out    8     2 a lane
``lane_req_x``         out    20    5 a lane
``lane_req_y``         out    20    5 a lane
``lane_rsp_valid``     in     4
``lane_rsp_status``    in     8
``lane_rsp_data``      in     1024  256 a lane
``lane_rsp_tile``      in     32    8 a lane
=====================  =====  ====  ============================================

Every partition output leaves a register and every input enters one. The top
places one register stage (a bus station) on every path between partitions, so
a lane sees a request three edges after the gather's decode register, and the
gather sees the answer two edges after the lane's output register.

Lane build schedule and bank map
--------------------------------

The lane advances its whole build datapath on one build enable. Build cycle
``n`` counts the cycles with that enable, from 0 for the first pixel pair of a
tile. Pair p (row ``r = p / 18``, pair column ``q = p mod 18``, tile columns
2q and 2q+1) is processed in build cycle ``n = p``. After pair 647 the enable
stays on, without input, until the last write of the build.

The line-buffer register files return data only in the cycle after a read, and
the pixel input may stall. A pair taken on edge A is read from the line buffer
on edge A+1, and the register behind each macro loads on edge A+2 and then
holds. The build enable is the acceptance delayed by two cycles, so the cycle
after edge A+2 is the pair's build cycle. Every stage after the line-buffer
register, the line-buffer write-back and all bank writes included, advances on
that enable, and the pixel pair is delayed to match. The schedule below is
therefore counted in build cycles and does not depend on stalls.

A bank write of build cycle n is registered at the end of that cycle and
reaches the macro on the next edge. The lane's write delay is ``D = 20``. The
last write belongs to build cycle ``645 + D = 665``, and the lane turns
``READY`` on the edge on which that write reaches the macro. Without stalls
this is 669 edges after the edge that takes the first pair.

Level 0
~~~~~~~

Level-0 pixel (x, y) is written to bank ``{y[0], x[0]}`` at address
``{y[4:1], x[4:1]}``. The two pixels of a pair share y and differ in x[0],
so their writes never share a bank. Pixels x = 2q - 4 and 2q - 3 of row
y = r - 3 are written in build cycle ``18 r + q + 4``.

Levels 1 to 3
~~~~~~~~~~~~~

A row of level 1, 2 or 3 is written in the write period of the row that
follows it, since ``gy`` needs that row. Write periods are numbered by a tile
row R, and slot s of period R is build cycle ``n = 18 R + D + s``, where the
write delay D is one constant of the lane, at least the latency of the upper
levels' datapath and at most 24. Row 15 of level 1, row 7 of level 2 and row 3
of level 3 have no following row and are written in period 35.

=====  ==================================================  =====================
Level  Period of row j                                     Slot of pixel x
=====  ==================================================  =====================
1      ``R = 2 j + 6`` for j = 0 to 14; 35 for j = 15      ``s = x``
2      ``R = 4 j + 12`` for j = 0 to 5; 34 for j = 6;       ``s = 2 x + x[0]``
       35 for j = 7
3      24, 32, 34 and 35 for j = 0 to 3                    ``s = 4 x + 1 + x[0]``
=====  ==================================================  =====================

So in one cycle there are at most two upper-level writes (level 1 with level 2,
or level 1 with level 3), and the bank map is:

::

   bank    = {y[0], x[0] ^ ~level[0]}
   address = level 1: {1'b0, y[3:1], x[3:1]}
             level 2: 64 + {y[2:1], x[2:1]}
             level 3: 80 + {y[1], x[1]}

A quad read at level l reads quad pixel ``(qx+i, qy+j)`` from bank
``{(qy+j)[0], (qx+i)[0] ^ ~l[0]}`` and bank b answers in
``rd_rsp_data[64b+63:64b]``. At level 0 the bank is ``{(qy+j)[0], (qx+i)[0]}``.

D is set by level 3. Pixel x of a level-3 row leaves the level-3 blur in build
cycle ``18 R + 4 x + 18`` of the period R in which the row above it is written,
and the gradient and squared magnitude of the row above take three more cycles,
which gives slot ``4 x + 1`` with ``D = 20``. Level 1 and level 2 finish
earlier and wait in delay lines of 11 and 6 cycles, placed after the gradient
where the data is narrowest (34 bits). At levels 2 and 3 the gradient register
holds a pixel until the next one, at least two cycles, so an odd pixel is
written one slot after its even neighbour without a further register.

Assertions in the lane check in every cycle that no two writes reach one bank,
that no bank is read and written in the same cycle, and that no bank is
written while the lane is ``READY`` or ``EMPTY``. They run in every simulation
of the lane and are the check of these rules, because the testbench sees only
the ports.

Derivation of the upper-level map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Levels 1 to 3 share four 128x64 banks, and the bank index must meet two
constraints. The four pixels of any quad of one level must lie in four
different banks, so that a read takes one word from each. Two pixels that the
write schedule writes in one build cycle must also lie in different banks,
because each bank has a single port. The map is found as in "Research on
Reconfigurable NTT Arithmetic Unit and Efficient Scheduling Algorithm for
Lattice Post-Quantum Cryptography", section 5 (the multi-bank storage scheme
based on the colouring algorithm): the access conflicts form a graph, and a
colouring of that graph with four colours is a bank map.

The vertices are write classes. A class holds the pixels of one level with one
value of ``y[0]`` and of ``x[0]``, which gives twelve classes. Within a level
every quad touches all four classes, so the classes of a level form a complete
graph. Two classes of different levels are joined when the schedule writes a
pixel of each in the same build cycle. This happens only when a row of level 1
and a row of level 2 or 3 share a write period and their slots coincide. The
slots of level 2 (``2x + x[0]``) and of level 3 (``4x + 1 + x[0]``) never
coincide, so levels 2 and 3 are never joined. A level-1 pixel in slot s has
``x[0] = s[0]``. A level-2 pixel in the same slot has the same ``x[0]``, and a
level-3 pixel has the opposite one. Of the 256 build cycles with an
upper-level write, 80 hold two (64 with level 2 and 16 with level 3) and none
holds three.

The graph is coloured by backtracking with one, two, three and then four
colours, the vertices taken in the order of the table below. A colour is
written as the two-bit bank ``{row, column}``. The complete graphs rule out
fewer than four colours, and the first four-colouring found is the one in the
table. Level 1 takes the level-0 map ``{y[0], x[0]}``. Levels 2 and 3 then
follow from their joins to level 1, and the result is

::

   bank = {y[0], x[0] ^ ~level[0]}

============  ====  ============================================================
Class         Bank  Joined by the schedule to (write periods)
============  ====  ============================================================
L1 y0 x0      0     L2 y0 x0 (34), L3 y0 x1 (34)
L1 y0 x1      1     L2 y0 x1 (34), L3 y0 x0 (34)
L1 y1 x0      2     L2 y0 x0 (12, 20, 28), L2 y1 x0 (16, 24, 32, 35),
                    L3 y0 x1 (24), L3 y1 x1 (32, 35)
L1 y1 x1      3     L2 y0 x1 (12, 20, 28), L2 y1 x1 (16, 24, 32, 35),
                    L3 y0 x0 (24), L3 y1 x0 (32, 35)
L2 y0 x0      1     L1 y0 x0 (34), L1 y1 x0 (12, 20, 28)
L2 y0 x1      0     L1 y0 x1 (34), L1 y1 x1 (12, 20, 28)
L2 y1 x0      3     L1 y1 x0 (16, 24, 32, 35)
L2 y1 x1      2     L1 y1 x1 (16, 24, 32, 35)
L3 y0 x0      0     L1 y0 x1 (34), L1 y1 x1 (24)
L3 y0 x1      1     L1 y0 x0 (34), L1 y1 x0 (24)
L3 y1 x0      2     L1 y1 x1 (32, 35)
L3 y1 x1      3     L1 y1 x0 (32, 35)
============  ====  ============================================================

The class graph assumes that the bank depends on the level and on ``x[0]`` and
``y[0]`` alone. To cover maps that also use higher coordinate bits, the family
``bank = {y[0] ^ a, x[0] ^ c}`` was searched, where a and c are each the XOR of
any subset of 1, ``level[0]``, ``level[1]``, ``x[1]`` to ``x[3]`` and ``y[1]``
to ``y[3]``. Each of the 262,144 maps was tested against the 1,262 conflicts
between single pixels (1,182 from quads and 80 from shared cycles). 144 maps
are valid, and 16 of them use level bits alone. The cheapest valid maps use one
level bit. There are four, which differ only by inverting a bank bit. Only one
of them keeps level 1 on the level-0 map, and it is the map above, so the read
path selects banks for levels 0 and 1 in the same way. Because a and c never
involve ``x[0]`` or ``y[0]``, the word address of the plan stays unique within
each bank for every map of the family.

The reference model proves the chosen map exhaustively. Every quad of levels 0
to 3 (961, 225, 49 and 9 quads) lies in four banks. The 1,024 level-0 words and
the 336 upper-level words (84 in each bank) have addresses in range and
distinct. In every build cycle from 0 to ``645 + D``, for every D from 0 to 24,
no two writes share a bank. The map ``{y[0], x[0]}`` at every level fails the
same proof, first in build cycle ``288 + D`` (period 16, slot 0), where level 1
pixel (0, 5) and level 2 pixel (0, 1) both go to bank 2.

Top
---

The top's own logic sits in the channels beside the gather and holds the tile
splitter, eight bus stations, four BIST controllers, the register ring node
with the two bridges between the clock domains, and the reset synchronizers.
All of it runs on ``clk_core`` except the ring node, the ring side of the
bridges and the synchronizers that feed them.

=======================  ======  ==============================================
Module                   Copies  Content
=======================  ======  ==============================================
``pyr_tile_splitter``    1       two-entry skid buffer, ``tile_ready`` and
                                 lane select
``pyr_pixel_feed``       4       two-beat FIFO, pair serializer and build
                                 tracking of one lane
``pyr_bus_station``      8       one register stage, data on a gated clock
``pyr_bist_controller``  4       start, drain, sequencers, done and fail of one
                                 lane
``pyr_march_sequencer``  12      March C- for one macro size
``pyr_ring_node``        1       frame handling and ring registers
``pyr_status_sampler``   1       core status and discards for the ring
``pyr_cdc_handshake``    2       status to the ring, start commands to the core
``pyr_reset_sync``       4       reset synchronizer with its test bypass
=======================  ======  ==============================================

The first synthesis of the top with the lanes and the gather as black boxes
(Yosys and ABC at 888 ps on the slow libraries) gives 9,978 cells, of which
3,098 are flops. Of these, 359 are on ``clk_ring`` and take a chain of their
own (``scan_in[38]``), and the 2,739 on ``clk_core`` take four chains of at
most 800 (``scan_in[42:39]``), so the top has five chains. With the skid
buffer the top has 10,456 cells and 3,196 flops, 2,837 of them on
``clk_core``, which still fit four chains.

Tile splitter
~~~~~~~~~~~~~

The splitter takes the stream into a two-entry skid buffer. A beat on offer is
written into a free slot, and ``tile_valid`` and ``tile_ready`` are registered
on the same edge, so no stream pin drives logic ahead of a register. In the
following cycle the oldest beat leaves for its lane. It is discarded if the
lane's ``bist_mode`` is 1, or if the lane waits for a first beat and the beat
is not one. Otherwise it is written into the lane's FIFO when the FIFO has
room, and it stays in its slot when the FIFO is full.

``tile_ready`` is a register whose input depends on registered state alone.
Because a beat can arrive on every edge where ``tile_ready`` is 1, the next
cycle is ready only while the buffer, after this cycle's departure, holds no
beat, or holds one and ``tile_ready`` is 0. A beat is therefore never
overwritten, and a beat held behind a full lane FIFO costs the stream one
cycle. The skid buffer replaced a single stream register after RTL freeze,
since the stream's input delay reached that register's ``tile_ready`` through
390 ps of logic (``runs/tile_ready.rst``). A free FIFO entry loads the beat on
offer whether or not it is pushed, so that the admission logic drives no wide
enable.

Each lane's FIFO holds two beats. The head beat is serialized in place: the
pair register loads pair i (pixels 2i and 2i+1) of the head whenever it is
empty or the lane takes its pair, and the head leaves with its fourth pair. A
beat taken on edge E is in the FIFO after edge E+1 and its first pair is at
the lane after edge E+2. A lane at full rate takes a pair every cycle and a
beat every four cycles, so it never starves when each beat is taken at least
two cycles before its first pair is due. Four cameras interleaved beat by beat
keep every lane at full rate, and the stream at a beat every cycle while all
four are sending, when each camera starts its next tile after its previous tile
is ``READY``. A first beat that reaches the lane sooner waits there until that
``READY``, and the beats of its camera behind it fill the FIFO and hold the
stream.

A lane waits for a first beat after reset and while and after BIST. A first
beat starts a build, and the build's input ends with its 162nd beat, after
which the lane waits again. ``pix_first`` marks pair 0 of a first beat,
``pix_last`` pair 3 of a last beat, and ``pix_tag`` carries the beat's tag on
every pair. While ``bist_mode`` is 1, the FIFO, the serializer and the pair
register of that lane are held empty.

Bus stations
~~~~~~~~~~~~

Each lane has a request station (12 bits of level, x and y) and a read-data
station (266 bits of status, tile tag and data). The valid bit is a plain
register under the local reset. The data register is clocked through
``pyr_clock_gate`` with the input valid as enable and ``scan_en`` on ``SE``,
so it loads only with a transfer and shifts in scan.

Ring node
~~~~~~~~~

The node registers ``ring_in_valid`` and ``ring_in_data``, counts the beats of
a frame and registers the answer beat, so every beat leaves two ``clk_ring``
cycles after it arrived. A header for node 10 with kind 1 or 2 leaves with
kind 3. A read takes its 32-bit value when the header is in the input
register, so both halves come from one snapshot. A write takes effect on the
edge after its high beat is in the input register. A cycle without a beat ends
a frame, so the node finds the next header after a cut frame.

``BIST_SELECT_n`` and ``ERROR`` are reset by the ring reset alone. A write of
``BIST_START`` sets a pending start for each lane written as 1, together with
a copy of that lane's ``BIST_SELECT_n``. The pending starts leave through the
command bridge as soon as it is free, and a start of a lane that is already
pending merges with it.

Clock-domain bridges
~~~~~~~~~~~~~~~~~~~~

Both bridges are four-phase handshakes. The source loads its data into a hold
register without reset and raises a request. The destination synchronizes the
request in ``pyr_sync``, loads the hold register into its own and raises an
acknowledge, which the source synchronizes before it drops the request. The
source is free again when it sees the acknowledge low. The hold register
changes only when a new request is raised, and the destination loads it at
least two of its own cycles after the request reaches its synchronizer, so the
data path needs no more than the one core period of its maximum delay.

=========  =========  =====  ==================================================
Bridge     Direction  Bits   Content
=========  =========  =====  ==================================================
status     core to    128    [7:0] lane states, [39:8] resident tags, [79:40]
           ring              BIST done, [119:80] BIST fail, [123:120] BIST
                             running, [127:124] lanes with a discard since the
                             previous transfer
command    ring to    44     [3:0] start of each lane, [43:4] the selects of
           core              lanes 0 to 3, 10 bits each
=========  =========  =====  ==================================================

The status bridge sends a new snapshot whenever it is free. One transfer takes
at most 8 ``clk_ring`` and 8 ``clk_core`` periods with the synchronizers at
their slowest, which sets the bounds on the age of a status read. The ring
side of the status bridge holds the status copies, which ring reads use.

BIST controllers
~~~~~~~~~~~~~~~~

Each lane has a controller with one sequencer for the four 256-word banks, one
for the four 128-word banks and one for the two 32-word register files. A
sequencer runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up
r0) with one command a cycle, and registers its operation, address and
background bit before they leave for the lane.

======  ======================  ================================================
Step    Cycles                  Action
======  ======================  ================================================
start   1                       ``bist_mode`` rises, the select is taken, done
                                and fail clear, ``running`` is set
drain   16                      no command, so that quad reads and writes in
                                flight in the lane finish
march   10 N + 1                one command a cycle, N = 256, 128 or 32
flush   8                       waits for the compare of the last read, four
                                edges after its command leaves the top
end     1                       done and fail of a size group are taken from
                                ``bist_fail`` when its sequencer ends.
                                ``bist_mode`` falls when all have ended
======  ======================  ================================================

With the 256-word banks selected ``bist_mode`` is high for 2,585 cycles. A
sequencer whose macros are all unselected does not run. A start with no macro
selected still raises ``bist_mode`` for the drain and aborts the lane's build.

When no other start is crossing, ``bist_mode`` rises about 2 ``clk_ring`` and 5
``clk_core`` cycles after the high beat of the ``BIST_START`` write is
sampled. A start that waits for the command bridge waits at most another 8
``clk_ring`` and 8 ``clk_core`` periods.

Resets
~~~~~~

=======================  ==========  ==========================================
Signal                   Clock       Source and use
=======================  ==========  ==========================================
``rst_partition_n``      clk_core    pin through ``pyr_reset_sync`` and one
                                     register, to ``rst_core_n`` of the lanes
                                     and the gather
``rst_local_n``          clk_core    ``rst_partition_n`` through one register,
                                     the splitter and the core side of the
                                     bridges
``rst_lane_n[N]``        clk_core    ``rst_partition_n`` through one register
                                     for each lane, that lane's BIST
                                     controller and bus stations
``ring_reset_n``         clk_ring    pin through ``pyr_reset_sync``, the ring
                                     node
``ring_reset_core_n``    clk_core    ``ring_reset_n`` through
                                     ``pyr_reset_sync``, the core side of both
                                     bridges
``core_reset_ring_n``    clk_ring    ``rst_local_n`` through
                                     ``pyr_reset_sync``, the ring side of both
                                     bridges
=======================  ==========  ==========================================

Each side of a bridge is reset by its local reset and by the other domain's
reset synchronized into its own. On the core side that covers the status
sampler, the status request and the command acknowledge, and on the ring side
the status copies, the pending starts, the command request and the status
acknowledge. ``rst_ring_n`` therefore reaches the core side of the bridges as
well as the ring node. A reset of one domain clears the whole handshake, and
the minimum reset lengths of the interface specification make sure that
neither side leaves reset while it can still see a request or acknowledge from
before the reset.

A pending start is cleared with the ring node, and the command request is not
raised while ``ring_reset_n`` is low. A request raised on the edge where
``ring_reset_n`` falls is dropped on the next edge. Its synchronizer and
``u_ring_reset_core_sync`` then change on the same ``clk_core`` edge, so the
core side is reset before it can capture the command, and the start is lost.
A request raised one ``clk_ring`` cycle earlier is captured well before the
core side enters reset. Only the first case depends on which synchronizer
resolves first in silicon.

``tile_ready`` is computed from ``rst_partition_n``, one cycle ahead of the
splitter's own reset. It falls one cycle before the splitter enters reset and
rises in the last cycle of it, so the stream is never accepted into logic in
reset, and the first cycle after the reset takes a beat. The gather does the
same for ``warpN_req_ready`` from its ``rst_core_n`` input.

Crossings
~~~~~~~~~

=========================================  =============  =====================
From                                       Scheme         Into
=========================================  =============  =====================
``rst_core_n`` pin                         reset          ``u_core_reset_sync``
``rst_ring_n`` pin                         reset          ``u_ring_reset_sync``
``rst_local_n``                            synchronizer   ``u_core_reset_ring_sync``
``ring_reset_n``                           synchronizer   ``u_ring_reset_core_sync``
request of each bridge                     synchronizer   ``u_request_sync``
acknowledge of each bridge                 synchronizer   ``u_acknowledge_sync``
hold register of each bridge               qualified      destination data,
                                                          enabled by the
                                                          synchronized request
=========================================  =============  =====================

Gather
------

The gather holds the two warp ports with their buffers and decode, the lane
arbitration, the request output register and input register of each lane, and
one response pipeline for each port. All of it runs on ``clk_core``.

=========================  ======  ============================================
Module                     Copies  Content
=========================  ======  ============================================
``pyr_gather_port``        2       skid buffer, range check, edge rule and
                                   decode register of one warp port
``pyr_gather_response``    2       request record, lane select, realignment,
                                   field pipeline and response register of one
                                   port
``pyr_gather_channel``     6       interpolation of intensity, ``gx`` or
                                   ``gy`` for one port
``pyr_gather_blend``       18      Booth partial products and carry-save sum
                                   of one weighted step
``pyr_clock_gate``         10      interpolation stages
=========================  ======  ============================================

Pipeline
~~~~~~~~

The gather's registers follow the latency table above. Edges 3 to 9 lie
outside the gather, and the request record carries each port's fields across
them.

=======  =====================  ================================================
Edge     Register               Content
=======  =====================  ================================================
0        buffer slot            the request as it stands at the pins
1        decode register        range status, lane, quad origin, bank order,
                                bank of the nearest pixel, both weights, tag
2        request output         valid, level, ``qx`` and ``qy`` of each lane
2 to 10  request record         the decode fields of each port, one stage an
                                edge
10       lane input, selects    answer of each lane, one-hot lane and bank
                                selects of each port
11       quad                   four pixels in quad order, magnitude of the
                                nearest pixel, status, tile tag, Booth digits of
                                both weights
12       x, first cycle         ``P00``, ``P10 - P00``, ``P01 - P00`` and
                                ``(P11 - P01) - (P10 - P00)`` of each field
13       x, second cycle        ``a0`` and ``a1 - a0`` in carry-save form
14       y, first cycle         ``a0`` and ``a1 - a0`` as binary numbers
15       y, second cycle        ``b + 2048`` in carry-save form
16       response               the response, with all fields 0 between
                                responses
=======  =====================  ================================================

Ports and arbitration
~~~~~~~~~~~~~~~~~~~~~

Each port buffers requests in two slots with a read and a write pointer. An
empty slot loads the request pins on every edge, and the slot named by the write
pointer becomes full on the edge that accepts a request. The arbitration
therefore only moves the read pointer and never reaches the 38 data bits of a
slot. ``warpN_req_ready`` is a register that is 1 unless both slots will be
full after the edge. It also takes the ``rst_core_n`` input directly, one edge
ahead of the registered reset, so it is 0 in every cycle in which the gather is
in reset and 1 in the first cycle after it.

The decode stage applies the range check and the edge rule of the interface
specification to the request at the head of the buffer. A head in range asks
for the lane of its camera. When both heads ask for one lane, the port named by
a priority bit wins and the bit passes to the other port. The bit names port 0
after reset. A head out of range leaves the buffer without a lane on the same
edge and is answered with status 1 in its place in the port's order. A head
leaves the buffer on the edge that loads it into the decode register.

Lane answers and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register of lane n loads only on edges where ``lane_rsp_valid[n]``
is 1, through a clock gate whose enable is that input. The gather does not
otherwise rely on ``lane_rsp_valid``. It knows from its own request record
which lane answers each port on edge 10, and an assertion checks that the
lanes answer exactly then. Bits 63 to 57 of each bank word are not read.

Quad pixel ``(qx+i, qy+j)`` is held in bank ``{qy[0] ^ j, qx[0] ^ c ^ i}`` with
``c = 1`` at level 2 and ``c = 0`` at the other levels, as the bank map of the
lane gives. The decode register keeps ``{qy[0], qx[0] ^ c}`` and the bank of the
nearest pixel, and on edge 10 these and the lane are decoded into one-hot
selects. Each quad pixel and the magnitude are then an AND-OR of sixteen words
(four lanes, four banks), so no encoded select has to fan out over the lane
words in the cycle of edge 11.

Interpolation
~~~~~~~~~~~~~

Each weight is recoded on edge 11 into five radix-4 Booth digits from -2 to 2,
so every product of a sample difference with a weight is five partial
products. The x step forms

::

   a0      = 256 P00 + wx (P10 - P00) + 8
   a1 - a0 = 256 (P01 - P00) + wx ((P11 - P01) - (P10 - P00))

as carry-save sums of the five partial products and a base row, so no
carry-propagate add follows the Booth rows in the same cycle. The negation
carries of negative digits and the constant 8 sit in the low byte of the base
row, which is otherwise 0. The y step adds the two rows of ``a0`` and of
``a1 - a0`` and forms

::

   b + 2048 = 256 a0 + wy (a1 - a0)

again in carry-save form. The constant 8 of the x step is the rounding term
2048 of the interface specification divided by 256. The response takes bits 12
and up of ``b + 2048``. That add is split at bit 12, and the carry out of the
low twelve bits selects between the sum and the sum plus one of the high bits.

Every value is kept modulo two to the power of its width below, which is exact
because the true value always fits that width. The longest carry-propagate add
in any cycle is 21 bits (edge 14), and no stage has more than about twelve
cells in series.

============================  ===================  ===================
Value                         Intensity (bits)     Gradient (bits)
============================  ===================  ===================
sample                        10, unsigned         12, signed
``P10 - P00``, ``P01 - P00``  11, signed           13, signed
second difference             12, signed           14, signed
``a0``                        18, unsigned         20, signed
``a1 - a0``                   19, signed           21, signed
``b + 2048``                  26, unsigned         28, signed
response field                14, unsigned         16, signed
============================  ===================  ===================

Responses
~~~~~~~~~

The status is 1 for a request out of range, and otherwise the status of the
lane answer. The tile tag is the lane's for status 0 and 2 and 0 otherwise,
and intensity, gradients and magnitude are 0 unless the status is 0. Every
response field is 0 in a cycle in which ``warpN_rsp_valid`` is 0, including
the cycles of a reset, so a held value can never be taken for an answer.

Reset clears the slot state and pointers, the priority bit, the valid bits of
the decode register, the lane requests, the request record and the field
pipeline. No data register is reset.

Clock gates and checks
~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========================  ========================
Gated registers            Enable                       Gates
=========================  ===========================  ========================
lane input of lane n       ``lane_rsp_valid[n]``        4
edge 11 of a port          record valid at edge 10      2
edges 12 to 15 of a port   valid of the stage before    8
=========================  ===========================  ========================

The valid bits, the buffers, the decode register, the request record, the
selects and the request output and response registers run on the free clock.

====================================================  ==========================
Assertion                                             Module
====================================================  ==========================
no lane is given to both ports on one edge            ``pyr_gather``
``lane_rsp_valid`` equals the answers the record      ``pyr_gather``
expects
a lane request has ``qx`` and ``qy`` at most          ``pyr_gather``
``size - 2``
no request is accepted into a full slot               ``pyr_gather_port``
====================================================  ==========================

A first synthesis of the gather (Yosys and ABC at 888.9 ps on the slow low-Vt
libraries) gives about 19,400 cells, of which 4,190 are flops, so the six scan
chains of the port table hold it. After global placement with estimated wires
and no clock tree, the worst internal setup slack at the slow corner is about
75 ps, with the ports timed at a quarter-period budget. These figures are
estimates until the flow of the gather runs.
