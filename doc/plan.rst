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

Clocks, resets and modes
------------------------

=============  ======  ================================  =======================
Clock          Level   Period                            Relation
=============  ======  ================================  =======================
``clk_core``   all     888.9 ps (1.125 GHz) in ``func``  source of every
                       and ``bist``, 5 ns in ``shift``   partition register
``clk_ring``   top     10 ns in ``func`` and ``bist``,   asynchronous to
                       5 ns in ``shift``                 ``clk_core``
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
as well, so every level enters and leaves reset on the same ``clk_core`` edge.
Every ``ready`` and every accepting register is held by its local reset, so no
port takes a transfer while the logic behind it is in reset. ``rst_ring_n``
passes a two-stage synchronizer on ``clk_ring`` and reaches the ring node only.
In test mode each synchronizer output is replaced by its pin. The minimum
length of each reset is given in the interface specification, section "Reset
behaviour".

The unit is signed off in three modes, set by case analysis on the pins below.
The ring domain lives in the top alone, so each partition has the one clock
``clk_core``.

=========  ==============  ==============  =============  ===========  =================
Mode       ``clk_core``    ``clk_ring``    ``test_mode``  ``scan_en``  ``bist_mode`` at
                                                                       each lane
=========  ==============  ==============  =============  ===========  =================
``func``   888.9 ps        10 ns           0              0            0
``shift``  5 ns            5 ns            1              1            not set
``bist``   888.9 ps        10 ns           0              0            1
=========  ==============  ==============  =============  ===========  =================

In ``bist`` the collars own the macros and the sequencers run at the full core
clock. ``bist_mode`` is driven by the BIST controller of each lane in the top,
so the top sets its case on the lane pins.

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
number of edges from that first beat to build cycle 0 (the stream register,
the lane's FIFO, the pair serializer and the lane's input register). With an
unbroken flow of pairs the tile time is

::

   T = S + 645 + D  <=  700 cycles,  so  S + D <= 55

With D at its limit of 24 the splitter may take up to 31 edges, several times
what its registers need. Each cycle in which the lane has no pair adds one
cycle to T, because the build enable is off.

One beat carries four pairs, so a lane runs without gaps when it gets one of
its beats every four cycles. The stream carries at most one beat a cycle, 8
pixels, which is exactly four lanes at 2 pixels a cycle. A beat whose lane FIFO
is full holds the stream, so the source interleaves cameras to keep all four
lanes at full rate.

At ``PIXELS_PER_CYCLE = 1``, which the statement of work accepts if trial
synthesis calls for it, the input alone takes 1,296 cycles and a tile takes
about 1,350 cycles.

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
                                    register
``pix_data``           in     20    [9:0] the even column, [19:10] the odd one
``pix_first``          in     1     first pair of a tile
``pix_last``           in     1     last pair of a tile
``pix_tag``            in     8     tile tag, taken with the first pair
``rd_req_valid``       in     1     a quad read
``rd_req_level``       in     2     level
``rd_req_x``           in     5     quad origin ``qx``, at most ``size - 2``
``rd_req_y``           in     5     quad origin ``qy``, at most ``size - 2``
``rd_rsp_valid``       out    1     answer, four cycles after the request
                                    enters the lane's input register
``rd_rsp_status``      out    2     0, 2 or 3 as at the warp ports
``rd_rsp_data``        out    256   the word of bank b in [64b+63:64b]
``rd_rsp_tile``        out    8     resident tile tag, with status 0 and 2
``bist_mode``          in     1     the collars own the macros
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
``bist_fail``          out    10    sticky fail of macro m, cleared on the edge
                                    after ``bist_mode`` rises
``stat_state``         out    2     0 empty, 1 building, 2 ready, 3 BIST
``stat_tile``          out    8     resident tile tag
``test_mode``          in     1
``scan_en``            in     1
``scan_in``            in     8     chain inputs (count set at first synthesis)
``scan_out``           out    8     chain outputs, tied low in the RTL
=====================  =====  ====  ============================================

A BIST command is registered at the lane's input and reaches the macro pins
through the collar one cycle later. Read data is registered at the macro and
compared with the expected background in the following cycle.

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

Level 0
~~~~~~~

Level-0 pixel (x, y) is written to bank ``{y[0], x[0]}`` at address
``{y[4:1], x[4:1]}``. The two pixels of a pair share y and differ in x[0],
so their writes never share a bank.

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

The build ends on the edge of the last write, build cycle ``645 + D``.
