Plan of the pyramid and gradient unit
=====================================

.. The sections below fix the contracts between the levels. The full plan
   (floorplan, clocking, derived sizes and margins) is completed around them.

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
