Interface of the pyramid and gradient unit
==========================================

The unit ``pyr_top`` receives camera tiles on one stream, builds a four-level
pyramid with gradients for each of four cameras, and answers bilinear quad
reads on two warp-engine ports. Registers for memory BIST, lane state and
errors are reached over the register ring. This document gives what is seen at
the ports of every level and is the reference for the testbench and the
reference model.

Clocks and resets
-----------------

================  =========  ==================================================
Signal            Level      Description
================  =========  ==================================================
``clk_core``      all        core clock, 888 ps (1.125 GHz) in functional and
                             BIST use
``clk_ring``      top        register ring clock, 10 ns, asynchronous to
                             ``clk_core``
``rst_core_n``    all        core reset, active low. Asynchronous at the top
                             pin. At the partitions it is a synchronous input
                             driven by a register in the top
``rst_ring_n``    top        ring reset, active low, asynchronous at the pin
================  =========  ==================================================

Every register is reset synchronously. The top passes ``rst_core_n`` through a
two-stage synchronizer and one further register, whose output drives the
``rst_core_n`` input of each partition. Each partition registers that input
once and uses the registered value as its own reset. The top's own core logic
takes its reset from a copy delayed by the same one register, so that every
level enters and leaves reset on the same ``clk_core`` edge. ``rst_ring_n``
passes a two-stage synchronizer on ``clk_ring``. In test mode each
synchronizer output is replaced by its pin.

The effect of each reset alone, the minimum reset lengths, and the behaviour of
each port during and just after reset are given under `Reset behaviour`_.

Tile stream
-----------

==================  =====  ====  ===============================================
Port                Dir    Bits  Description
==================  =====  ====  ===============================================
``tile_valid``      in     1     a beat is offered
``tile_ready``      out    1     the unit takes the beat offered in this cycle
``tile_data``       in     96    the beat
==================  =====  ====  ===============================================

A beat is transferred on a ``clk_core`` edge where ``tile_valid`` and
``tile_ready`` are both 1. ``tile_ready`` is driven by a register. The source
must hold ``tile_data`` stable while ``tile_valid`` is 1 and the beat has not
been taken. ``tile_valid`` may fall before the beat is taken.

===============  ==============================================================
Bits             Content
===============  ==============================================================
``[79:0]``       eight pixels in raster order, pixel k in bits 10k+9 to 10k
``[81:80]``      camera, which is also the lane index
``[82]``         first beat of a tile
``[83]``         last beat of a tile
``[91:84]``      tile tag
``[95:92]``      reserved, ignored
===============  ==============================================================

A tile is 36 x 36 pixels (32 x 32 plus a 2-pixel apron on every side) in raster
order, which is 1,296 pixels or 162 beats. The tile tag and camera are taken
from the first beat. Tiles overlap by one pixel, so the level-0 pixels 0 to 31
of a tile correspond to image pixels 31t to 31t+31.

Each lane has a two-beat FIFO behind the stream register. A beat whose lane
FIFO is full holds the stream, so beats of other cameras behind it wait too. To
keep all four lanes at their full rate the source interleaves cameras and
starts a camera's next tile after its previous tile is ``READY``. A lane takes
one pixel pair a cycle, so one beat lasts a lane four cycles.

The splitter discards a beat, and takes it from the stream at once, in these
cases:

- its lane is in BIST (``bist_mode`` is 1 at that lane);
- its lane is waiting for a first beat, which it does after reset, after its
  BIST ends, and after a build is aborted, until a beat with bit 82 set
  arrives. That beat is not discarded and starts a new build.

Each discarded beat sets the lane's bit in the ring register ``ERROR``. A beat
with bit 82 set always starts a new build, and a build in progress on that lane
is abandoned. A lane takes no pair after the edge that takes the 648th pair of
a build until it turns ``READY``, 22 cycles later. A first beat that reaches
the lane in that time waits, and that build completes. Further beats of the
same camera then fill its FIFO and hold the stream. The lane counts its pixel
pairs and ends the input of a build after 648 pairs; bit 83 is carried to the
lane but does not change this count. A beat that is neither first nor part of
a build in progress is discarded.

Warp-engine ports
-----------------

The two ports ``warp0_`` and ``warp1_`` are identical and independent. They
pass through the top on buffers only, and are registered in ``pyr_gather``.

=======================  =====  ====  ==========================================
Port                     Dir    Bits  Description
=======================  =====  ====  ==========================================
``warpN_req_valid``      in     1     request offered
``warpN_req_ready``      out    1     request taken on this edge, from a
                                      register
``warpN_req_x``          in     13    unsigned Q5.8, in pixels of the level
``warpN_req_y``          in     13    unsigned Q5.8, in pixels of the level
``warpN_req_level``      in     2     pyramid level 0 to 3
``warpN_req_cam``        in     2     camera, which selects the lane
``warpN_req_tag``        in     8     returned with the response
``warpN_rsp_valid``      out    1     response valid for one cycle, no ready
``warpN_rsp_int``        out    14    interpolated intensity, unsigned, 4
                                      fraction bits
``warpN_rsp_gx``         out    16    interpolated x gradient, two's complement,
                                      4 fraction bits
``warpN_rsp_gy``         out    16    interpolated y gradient, two's complement,
                                      4 fraction bits
``warpN_rsp_mag``        out    23    squared gradient magnitude of the nearest
                                      pixel of the quad
``warpN_rsp_tag``        out    8     the request's tag
``warpN_rsp_tile``       out    8     tag of the tile that was read
``warpN_rsp_status``     out    2     outcome, see below
=======================  =====  ====  ==========================================

A request is accepted on an edge where ``warpN_req_valid`` and
``warpN_req_ready`` are 1. Each port has a two-entry skid buffer, so
``warpN_req_ready`` is 1 whenever the buffer holds at most one request at the
start of the cycle, and the requester can keep ``warpN_req_valid`` high in
every cycle. Responses of one port leave in the order of their requests.

Latency
~~~~~~~

The response to a request accepted on edge E is valid at the pins from edge
E+16, when no cycle is lost to contention, and a cycle later for each lost
cycle. Each lane takes one request a cycle. When both ports send a request to
the same lane in one cycle, the port that lost the previous such conflict wins
(port 0 wins the first one after reset) and the other waits one cycle. A
request that waits blocks the requests of its own port behind it.

A request that fails the range check reaches no lane and takes no part in
arbitration. It is answered after the same 16 cycles, in its place in the
port's order, so it also waits behind a request of its own port that waits.

Range and edge rule
~~~~~~~~~~~~~~~~~~~

Let ``xi = x[12:8]``, ``xf = x[7:0]`` and the same for y, and let
``size = 32 >> level``.

- At level 0, a request is in range when ``xi <= 30`` and ``yi <= 30``.
- At levels 1 to 3, a request is in range when ``xi <= size - 1`` and
  ``yi <= size - 1``.

A request out of range reads nothing and returns status 1. Otherwise the quad
origin and weights are, for x (and alike for y):

- where ``xi <= size - 2``: origin ``qx = xi`` and weight ``wx = xf``;
- at levels 1 to 3 where ``xi = size - 1``: origin ``qx = size - 2`` and
  weight ``wx = 256``, so the edge pixel gets the full weight.

``wx`` is a number from 0 to 256.

Response
~~~~~~~~

======  =========  ==============================================================
Status  Name       Meaning
======  =========  ==============================================================
0       ``OK``     the quad was read; all fields are valid
1       ``RANGE``  the request is out of range; data fields and ``rsp_tile`` are 0
2       ``BUSY``   the lane is building or in BIST; data fields are 0, and
                   ``rsp_tile`` is the lane's resident tag
3       ``EMPTY``  the lane holds no complete tile; data fields and ``rsp_tile``
                   are 0
======  =========  ==============================================================

For status 0 the four pixels ``P(qx+i, qy+j)`` with i, j in {0, 1} are read
from the level, each as the word described under `Pixel word`_. For each of
intensity, ``gx`` and ``gy`` (as signed integers for the gradients):

::

   a_j = P(qx, qy+j) * (256 - wx) + P(qx+1, qy+j) * wx        for j = 0, 1
   b   = a_0 * (256 - wy) + a_1 * wy
   out = floor((b + 2048) / 4096)

``out`` has 4 fraction bits (``b`` has 16). The floor is arithmetic, so the
rounding is half up for negative values too. The magnitude is the ``mag``
field of the pixel ``P(qx + (wx >= 128), qy + (wy >= 128))``, so ties round
to the higher index.

``rsp_tile`` is the tag of the tile resident in the lane at the moment the
lane checked its state for the request. A tile can be replaced between two
requests, so the requester compares ``rsp_tile`` with the tile it meant.

Pyramid
-------

Level 0 is the inner 32 x 32 pixels of the tile. Level-0 pixel (x, y) is tile
pixel (x+2, y+2). Level l+1 has half the size of level l in each direction,
and its pixel i sits on pixel 2i of level l.

Blur
~~~~

Level l+1 is the 5-tap binomial filter (1 4 6 4 1) in both directions,
sampled at the even pixels of level l:

::

   B(i, j) = floor((sum over u, v in -2..2 of w(u) * w(v) * S(2i+u, 2j+v) + 128) / 256)

with ``w = (1, 4, 6, 4, 1)``. For level 1, S is the tile (so the apron is
read). For levels 2 and 3, S is the level above with its coordinates clamped
to 0 to size-1 (edge replication).

Gradients
~~~~~~~~~

At every level, for each stored pixel:

::

   gx = I(x+1, y) - I(x-1, y)
   gy = I(x, y+1) - I(x, y-1)
   mag = gx * gx + gy * gy

At level 0 the neighbours come from the tile, apron included. At levels 1 to
3, where a neighbour would lie outside the level, the difference is twice the
one-sided difference: at x = 0, ``gx = 2 * (I(1, y) - I(0, y))``, and at
x = size-1, ``gx = 2 * (I(size-1, y) - I(size-2, y))``; alike for y.

Pixel word
~~~~~~~~~~

===========  ===================================
Bits         Field
===========  ===================================
``[9:0]``    intensity, unsigned
``[21:10]``  ``gx``, two's complement
``[33:22]``  ``gy``, two's complement
``[56:34]``  ``mag``, unsigned
``[63:57]``  0
===========  ===================================

Register ring
-------------

====================  =====  ====  =============================================
Port                  Dir    Bits  Description
====================  =====  ====  =============================================
``ring_in_valid``     in     1     a beat arrives, on ``clk_ring``
``ring_in_data``      in     16    the beat
``ring_out_valid``    out    1     a beat leaves
``ring_out_data``     out    16    the beat
====================  =====  ====  =============================================

A frame is three beats on consecutive ``clk_ring`` cycles with
``ring_in_valid`` high: a header, then the low and the high half of a 32-bit
value. A cycle with ``ring_in_valid`` low between frames is allowed and needed
by nothing. A frame cut short by a cycle without a beat changes nothing, and
its beats leave as they would in a whole frame. Both ring ports are registered
in the top, and every beat leaves exactly two ``clk_ring`` cycles after it
arrived.

=============  ================================================================
Header bits    Content
=============  ================================================================
``[15:14]``    kind: 1 read, 2 write, 3 answer, 0 not used
``[13:8]``     node address; the unit is node 10 (``6'h0a``)
``[7:0]``      register address
=============  ================================================================

A read or write frame for node 10 is taken by the unit and leaves as an answer
(kind 3). A read's answer carries the register's value. A write's answer
carries the written value, and the write takes effect. Any other frame leaves
unchanged. A read or write of an address that is not in the table below
returns 0 and changes nothing.

=======  ===================  =======  =========================================
Address  Register             Access   Fields
=======  ===================  =======  =========================================
0x00     ``BIST_START``       W        [3:0]: 1 starts BIST on lane n; reads 0
0x01     ``ERROR``            R, W1C   [3:0]: a beat of lane n was discarded
0x02     ``LANE_STATE``       R        [2n+1:2n]: state of lane n
0x03     ``TILE_TAG``         R        [8n+7:8n]: resident tile tag of lane n
0x04+n   ``BIST_SELECT_n``    RW       [9:0]: macros of lane n that BIST tests;
                                       reset value 0x3ff
0x08+n   ``BIST_STATUS_n``    R        [9:0] done, [25:16] fail, [31] running
=======  ===================  =======  =========================================

Bits outside the listed fields read 0.

Lane states are 0 ``EMPTY``, 1 ``BUILDING``, 2 ``READY`` and 3 ``BIST``. The
resident tile tag is the tag of the tile that the lane holds or is building.
BIST leaves the resident tag unchanged, so ``TILE_TAG`` and the ``rsp_tile`` of
status 2 keep the tag of the aborted tile. A core reset sets it to 0. Macro
index m of a lane is: 0 to 3 the level-0 banks 0 to 3, 4 to 7 the upper-level
banks 0 to 3, 8 and 9 the line-buffer register files 0 and 1.

Status registers are sampled in the core domain and passed to the ring domain
by a handshake. A read of ``LANE_STATE``, ``TILE_TAG`` or ``BIST_STATUS_n``
returns the values that the core presented on one ``clk_core`` edge (the state
and tag that a request checked in the cycle after that edge sees) between 13
and 2 ``clk_ring`` cycles before the edge that samples the header. A discarded
beat sets its bit in ``ERROR`` within 14 ``clk_ring`` cycles of the edge on
which it leaves the stream register. That is the edge after the one that takes
it, unless an earlier beat is waiting there for a full lane FIFO. A write to
``ERROR`` clears the bits written as 1, except a bit whose discard is reported
in the same cycle.

BIST
----

A write of 1 to bit n of ``BIST_START`` starts BIST on lane n, on the macros
selected in ``BIST_SELECT_n`` at that moment. A start on a lane whose BIST is
running, or whose previous start is still crossing to the core, is ignored.
On a start the lane's done and fail bits clear, its build
is aborted (its tile is lost), ``running`` is set, and ``bist_mode`` rises at
the lane. From then on requests to the lane return status 2 and its beats are
discarded. Beats already in the lane's FIFO are dropped without setting
``ERROR``. After the read pipeline has drained, each selected macro is tested
by March C- with a solid background (10 operations per word). All sequencers
of a lane run in parallel. When a macro's test ends, its done bit is set, and
its fail bit is set if any read returned a wrong value. When all selected
macros are done, ``bist_mode`` falls, ``running`` clears, and the lane is
``EMPTY`` and waits for a first beat. Unselected macros report done 0 and
fail 0. The longest test (256 words) takes about 2,600 cycles.

A ring access during BIST is served as at any other time. A write of
``BIST_SELECT_n`` during BIST of lane n takes effect at the next start.

Pin order
---------

The south edge of ``pyr_top`` carries the tile stream and both warp ports.
From west to east the pins follow the warp engine's order, grouped by port
with the request ahead of the response.

=====  ====================  ====  ==============================================
Order  Group                 Pins  Signals, west to east
=====  ====================  ====  ==============================================
1      tile stream           98    ``tile_valid``, ``tile_ready``,
                                   ``tile_data[0]`` to ``[95]``
2      ``warp0`` request     40    ``valid``, ``ready``, ``x``, ``y``,
                                   ``level``, ``cam``, ``tag``
3      ``warp0`` response    88    ``valid``, ``int``, ``gx``, ``gy``, ``mag``,
                                   ``tag``, ``tile``, ``status``
4      ``warp1`` request     40    as ``warp0``
5      ``warp1`` response    88    as ``warp0``
=====  ====================  ====  ==============================================

Every bus runs from bit 0 in the west to its top bit in the east. The
pin-order file ``flow/pyr_top/pin_order.txt`` lists the 354 pins one a line
from west to east and is the reference for this order. The floorplans of
``pyr_top`` and ``pyr_gather`` place the south pins from it. The layout target
check of ``pyr_top`` compares it with the final database: every listed pin
must lie on the south edge east of the pin listed before it, the file must
run through the five groups in the order above, and no other signal pin may
sit on the south edge. Clock, reset, ring and test pins are on the north edge.

Lane read behaviour
-------------------

A lane checks its state for a request once, in the cycle after its request
input register is loaded (edge 4 of the latency table in the plan). In state
``READY`` it reads four banks and the answer has status 0 and the resident tag.
Otherwise it reads no macro and the answer has status 2 or 3.

The lane changes to ``BUILDING`` on the edge that accepts the first pixel pair
of a tile, and to ``READY`` on the edge that performs the last bank write of
the build. A request checked in the cycle after that edge reads the new tile.
No bank is read and written in one cycle.

Reset behaviour
---------------

Both reset pins are active low and asynchronous. Every register behind them is
reset synchronously, so each clock must run while its reset is low. Below,
edge k is the k-th rising edge of the named clock after the pin changes, with
the pin changing away from a rising edge. The figures are those of simulation,
where a synchronizer takes exactly two edges. In silicon a synchronizer can
resolve one edge later, which moves the events of that reset by one edge.

In test mode the synchronizers are bypassed. Every level then takes
``rst_core_n`` into its reset register on the second ``clk_core`` edge after
the pin changes, and the ring node follows ``rst_ring_n`` without delay.

Core reset
~~~~~~~~~~

=============================  ================================================
``clk_core`` edge              Event
=============================  ================================================
4 after ``rst_core_n`` falls   ``tile_ready`` and ``warpN_req_ready`` are 0 after
                               this edge. A transfer on this edge is still taken
5 after it falls               every ``clk_core`` register of the lanes, the
                               gather and the top is reset on this edge and on
                               every following one up to edge 4 after the pin
                               rises
4 after ``rst_core_n`` rises   ``tile_ready`` and ``warpN_req_ready`` are 1 after
                               this edge
5 after it rises               first edge of normal operation. A beat or a
                               request offered in the cycle before it is taken
=============================  ================================================

A core reset alone has these effects:

- Every lane becomes ``EMPTY`` with resident tag 0 and waits for a first beat.
  The stream register, the lane FIFOs, the pixel pairs and the bus stations are
  cleared, so every beat taken before edge 5 is lost.
- A warp request is answered only if its response is due on edge 4 or
  earlier. Later responses are lost, and ``warpN_rsp_valid`` is 0 from edge 5
  until the response to the first request taken after the reset.
- A running BIST is aborted. ``bist_mode`` falls and the done, fail and
  ``running`` bits clear.
- The ring node keeps serving frames, and ``BIST_SELECT_n`` and ``ERROR`` keep
  their values. The ring-side copies of the core status are cleared when the
  reset reaches the ring domain, so a read whose header is sampled on the
  third ``clk_ring`` edge after core edge 4, or later, returns the reset state
  (all lanes ``EMPTY``, tags 0, ``BIST_STATUS_n`` 0). After the reset the
  status follows the core with the delay given under `Register ring`_.
- No BIST runs after the reset unless it is started by a write whose last beat
  is sampled on the second ``clk_ring`` edge after core edge 4 of the release,
  or later. An earlier start is lost, or aborted by the reset if it had begun.
- A discard that has not reached ``ERROR`` when the reset takes effect is lost.
  This can happen to discards in the 14 ``clk_ring`` cycles before edge 5.

Ring reset
~~~~~~~~~~

=============================  ================================================
``clk_ring`` edge              Event
=============================  ================================================
1 after ``rst_ring_n`` falls   a beat sampled on this edge is answered normally
2 after it falls               beats sampled on this edge or later are lost
3 after it falls               the ring node is reset on this edge and on every
                               following one up to edge 2 after the pin rises.
                               ``ring_out_valid`` is 0 after this edge
3 after ``rst_ring_n`` rises   first edge of normal operation. A beat sampled on
                               this edge is taken as a header and served
=============================  ================================================

A ring reset alone has these effects:

- ``BIST_SELECT_n`` return to 0x3ff and ``ERROR`` to 0. A frame with a beat
  sampled on edge 2 or later is lost. A frame must not straddle the end of the
  reset, because the node takes the first beat that it serves as a header.
- The status copies are cleared, and status reads return 0 until the first
  status transfer after the reset. That transfer has arrived for a header
  sampled on edge 6 after the pin rises or later.
- The core keeps running. Builds, warp reads and a running BIST go on, and the
  tile stream and warp ports are not affected. The done and fail bits are not
  cleared, so once the first status transfer has arrived ``BIST_STATUS_n``
  again shows the result of the last test of lane n. Whether a start was lost
  can therefore only be told from ``running`` or from done bits that differ
  from those of the previous test.
- A BIST start whose last beat was sampled on the second ``clk_ring`` edge
  before ``rst_ring_n`` falls, or earlier, is executed, provided that no other
  start was still crossing to the core. A later start is lost. In silicon a
  start whose last beat was sampled on the edge just before the fall, or on
  edge 1 after it, can also be executed, because its command request and the
  reset then reach the core's synchronizers together. A start whose last beat
  was sampled on edge 2 or later is always lost.
- ``ERROR`` holds no discard from before the end of the reset. A discard on
  the third ``clk_core`` edge after ring edge 2 of the release, or later, is
  reported.

Reset lengths
~~~~~~~~~~~~~

===============  ==========================================  ==================
Pin              Minimum time low                            Nominal clocks
===============  ==========================================  ==================
``rst_core_n``   4 ``clk_ring`` periods + 6 ``clk_core``     45.3 ns, 52
                 periods                                     ``clk_core`` cycles
``rst_ring_n``   5 ``clk_ring`` periods + 5 ``clk_core``     54.4 ns, 6
                 periods                                     ``clk_ring`` cycles
===============  ==========================================  ==================

The handshakes between the two domains set both lengths. The lane and gather
pipelines need a single reset edge. Each side of a handshake is also held in
reset while the reset of the other domain, synchronized into its own, is
asserted, so a reset of one domain clears both sides.

A core reset must keep the core side of the command handshake in reset until
the ring side has dropped any request it had raised, and until that drop has
passed the core's synchronizer. Otherwise the core could take the withdrawn
command after its reset. The core's local reset reaches the ring within three
``clk_ring`` edges, the ring drops its request on the next one, and the core
sees the drop within three ``clk_core`` edges, so the local reset must last
4 ``clk_ring`` + 3 ``clk_core`` periods. The pin synchronizer can shorten the
local reset by up to two ``clk_core`` periods, and one more period covers the
setup and hold windows.

A ring reset is the mirror case for the status handshake. It reaches the core
within three ``clk_core`` edges, the core drops its request on the next one,
and the ring sees the drop within three ``clk_ring`` edges, which takes
3 ``clk_ring`` + 4 ``clk_core`` periods of local reset. The pin synchronizer
can shorten it by two ``clk_ring`` periods, and one ``clk_core`` period is
margin.

The two resets may overlap in any way, and each must meet its own minimum.
After power-up both are applied once with both clocks running.
