Routing the top
===============

Runs 29 to 35 took the top from an unconverged global route (run 26) to a
routed, filled and streamed layout. Runs 29 to 33 and 35 were trial runs in a
scratch checkout, on the partition views of run 26; run 34 is the flow's own
run on the views of the final partitions (runs 27 and 28). Timing is at the
slow corner.

Why the global route did not converge
-------------------------------------

A partition leaves only M7 to the top, and M7 runs north and south. Every top
net with pins in both channels therefore turns through the north or south band,
and every lane pin that talks to a band runs the length of its channel. With
the 6.21 um channels of run 22 the global router, given 30 extra iterations and
a fifth of each layer kept back, ended with 539 gcells over capacity (run 29).
236 of them were horizontal wires straight across the gather, where no
horizontal capacity exists, and 120 were vertical wires over lane 1. Counting
the nets whose pins lie on both sides of a horizontal cut through a channel
gave 200 to 230 nets at every cut between y = 120 and 180 um, against about
300 vertical tracks on M3, M5 and M7 that a 6.2 um channel keeps after the
20% adjustment, before the cells in the channel take their own share.

=====  ==============================  ===============  ========================
Run    Change                          Placement        Global route
=====  ==============================  ===============  ========================
29     none (6.21 um channels)         overflow 62      539 over after 30 passes
30     9.0 um channels                 overflow 0       0 over after 24 passes
31     10.1 um channels, clock tree    overflow 0       stripped clock rules one
                                                        net at a time, restarted
32     hold cells freed                --               --
33     no clock rules, density 0.45    overflow 0       0 over
=====  ==============================  ===============  ========================

The channels are now 10.10 um, within the 12 um limit, so the die is
378.486 x 195.480 um. The margin over run 30 is for the clock tree and the
hold cells, which the tree stage adds to the channels.

Clock tree
----------

With the tree's default double spacing, the global router stripped that rule
from one clock net at a time and started its 30 passes again
(``GRT-0273 Disabled NDR (to reduce congestion)``). Without the rule, the only
overflow left was 49 gcells in the south band beside the tile pins, where the
splitter sat at the placer's density of 0.60. The top's own cells fill only a
quarter of their area, so the density is now 0.45, and the top's tree has no
non-default rule.

Hold repair with plain buffers put 2,753 cells into the channels, 1,617 of them
on scan inputs. The kit's hold cells (``HB1xp67`` to ``HB4xp67``) are free at
the top, and the same repair took 1,398 (run 32).

The test pins are constant in each of sign-off's modes, so the flow's own
timing gives them no hold check. Timed from the pins, hold repair had put three
``HB4xp67`` cells (330 ps) on ``test_mode``, which then missed setup into the
ring node by 134 ps.

Run 34
------

Each partition's clock pin is aimed at the top's mean register latency less
the partition's own mean register latency, which the partition's views now
write for each corner. The tree reached the lanes' pins and the gather's within 4 ps
of that aim.

=====================  ==========  ============  =========
Stage                  WNS (ps)    Hold (ps)     Overflow
=====================  ==========  ============  =========
placement              +3.1        --            0
clock tree             -56.7       +10.0         --
global route           -80.7       -62.6         0
route, flow's RC       -109.6      -26.3         --
sign-off               -108.6      -26.3 (FF)    --
=====================  ==========  ============  =========

The detailed router left no violation. The top's registers are clocked from
507 to 600 ps (mean 539 ps) on the tree stage's estimate. The sign-off run's
setup misses are six endpoints from ``tile_valid`` and ``tile_data`` into
``tile_ready``, whose input carries an ``HB4xp67`` hold cell for the hold
check into a later register. Its hold misses are 30 endpoints at the fast
corner, worst -26.3 ps from lane 0's BIST mode register into a response
station's scan input, the rest in the ring node, whose tree crosses the gather
through the north band: one leaf buffer there took 174 ps at the fast corner on
the global-route wires.

Trees for each side (run 35, not taken)
----------------------------------------

A trial gave each side of the gather its own tree below a tap, with the
partitions' pins on the taps and a chain of buffers ahead of each side's
register tree. On the placement estimate the registers spread only from 567 to
611 ps and the partitions' pins met their aims within 26 ps. On the global
route, though, the taps' own wires took 148 and 288 ps, the taps stood in the middle of
the channels instead of the band, and hold at the gather's pins read
-336 ps. The trial was stopped, and the flow keeps the single tree of run 34.
