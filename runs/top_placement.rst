Top placement
=============

The top was floorplanned with the four lanes and the gather as blocks from
their placement-stage views: lanes 0 and 1 on the north side (MX and R180),
lanes 2 and 3 on the south side (R0 and MY), and the gather in the centre
column. The die came out at 369.8 x 186.8 um (1.98:1). The top's own 9,975
cells (3,098 flops, 359 of them on ``clk_ring``) take 26 to 53% of the area
left in the channels and bands, depending on the channel width of the run.

The first placements do not close. The worst slack at the slow corner was
-529 ps, and global routing ended with congestion:

::

   Layer  Resources  Derated  Reduction  Overflow (max H / max V / total)
   M2     153196     108334   70.72%     15 /  1 / 19762
   M3     168857     135506   80.25%      1 / 23 / 31404
   M4     155435      96949   62.37%     18 /  2 / 14442
   Total  796477     474538   59.58%     43 / 48 / 78703
   [WARNING GRT-0115] Global routing finished with congestion.

The worst path runs inside the splitter, from the read pointer of lane 0's
FIFO to its pixel-pair register, and most of its delay is wire:

::

     70.96   70.96 ^ u_splitter.g_lane[0].u_feed.read_pointer$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
    271.99  429.09 v _08565_/Y (INVx4_ASAP7_75t_R)
    225.47  654.56 v wire4128/Y (BUFx16f_ASAP7_75t_R)
    249.26 1198.04 ^ _10730_/Y (OAI21x1_ASAP7_75t_L)
    104.68 1302.72 ^ pix_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -529.32   slack (VIOLATED)

The FIFO's read side and the pixel-pair register are pulled apart, one
towards the stream register at the south edge and one towards lane 0's pins
in the north-west, along a channel that is full. The cause is the channel
plan. Each lane's request and read-data stations
carry 278 bits, and the stations, the splitter's lane FIFOs and the BIST
controllers all sit in two channels of about 6 um. Over a partition only M7 is
free to the top, so these wires crowd M2 to M5 inside the channels, and logic
that serves one lane is stretched along the channel between the south edge
and that lane's pins.
The figures of this first run are run 7 in ``index.rst``.

Second run
----------

The floorplan was then drawn from the partitions' placement-stage views with
north and south bands across the full width of the die, which carry the
east-west crossings and the top's port logic, and the top's chains were split
by clock domain (four on ``clk_core`` of 684 or 685 flops, one on ``clk_ring``
of 359). The die grew to 370.7 x 195.5 um (1.90:1). Global routing then
finished without overflow, using 14.3% of the resources, and the top met the
clock at placement (run 8):

========================  =========  =========
Figure                    Run 7      Run 8
========================  =========  =========
WNS (ps)                  -529       +16.1
TNS (ps)                  -2,925     0
Placed cells              11,542     11,112
Global-route overflow     78,703     0
Die (um)                  369.8 x    370.7 x
                          186.8      195.5
========================  =========  =========

The worst path of run 8 is a bounded crossing, from ``test_mode`` into a
``BIST_SELECT`` register of the ring node under its one-period
``set_max_delay``. Nothing after placement has been run at the top, and the
outline is not fixed.
