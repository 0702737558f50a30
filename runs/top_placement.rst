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

The cause is the channel plan. Each lane's request and read-data stations
carry 278 bits, and the stations, the splitter's lane FIFOs and the BIST
controllers all sit in two channels of about 6 um. Over a partition only M7 is
free to the top, so these wires crowd M2 to M5 inside the channels, and the
long paths run between a channel cell and a partition pin along the channel.
Widening the channels to the 12 um limit and moving the splitter's FIFOs and
the BIST controllers into the north and south bands are the next runs. The
figures in ``index.rst`` are those of the first run that completed.

Nothing after placement has been run at the top.
