Routing the top
===============

Runs 29 to 38 took the top from an unconverged global route (run 26) to a
routed, filled and streamed layout with a whole sign-off run. Runs 29 to 33 and
35 were trial runs in a scratch checkout, on the partition views of run 26;
runs 34 and 36 to 38 are the flow's own runs on the views of the final partitions
(runs 27 and 28). Timing is at the slow corner unless a figure names another.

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

Runs 36 and 37
--------------

Run 34's sign-off run named four more causes, each mended for the next run at
the top alone:

- IR drop read 26.0% on VDD and 17.7% on VSS, on the rows next to the
  partitions. The power grid keeps a micron round each partition free of vias,
  and the last row's rail there touched the partition's edge, so it fed the
  band's cells from the channels alone. The same rail shorted to the gather's
  obstruction on M2. The rows now stand 1.08 um clear of the partitions
  (run 36: 2.57% on VDD, VSS passes, routing clean).
- The ring node's tree crossed the gather through the north band on M4, where
  one leaf took 174 ps at the fast corner, and hold missed by 62.6 ps at global
  route. The top's clock nets now route on M6 and M7 (run 36: hold met at
  global route, -23.5 ps at sign-off).
- The KLayout deck found 21,118 V6 spacing misses (23,653 in run 36) in the
  grid's via stacks from the M2 rails to the M7 straps, whose cuts stood 34 nm
  apart against 45. That connect now takes a cut pitch of 0.078 um, as the
  partitions' M6-M7 connect already did (run 37).
- In run 36, 291 register clock pins were over 60 ps at the typical corner,
  worst 189.5 ps: the balancing step had moved up to 106 registers onto one
  leaf of the east channel. At the top a leaf now takes moved registers only up
  to a load of 30 (run 37: 11 pins over, worst 63.6 ps).

=================================  ==============  ==============
Sign-off figure                    Run 36          Run 37
=================================  ==============  ==============
setup, slow corner                 -55.6 ps        -77.5 ps
hold, fast corner                  -23.5 ps, 12    -7.5 ps, 10
clock pins over 60 ps, typical     291             11
IR drop, VDD                       2.57%           2.57%
V6 spacing (sampled windows)       23,653          none, DRC passes
=================================  ==============  ==============

The one setup miss, in both runs, is ``tile_valid`` into ``tile_ready``. In
run 37 its register sits on a leaf 91 ps ahead of the registers' mean, from which the
port budget counts, behind 390 ps of logic and wire from the pin.

Run 38
------

Run 37's IR drop stood at 2.57% on VDD inside lane 1, where the lanes' current
reaches their M6 pins through the top's straps. M8 and M9 now stand 10 um
apart instead of 12.5 um. These layers carry no signal, and placement, the tree
and global route reported the same figures as in run 37. IR drop fell to 2.26% on VDD
and 1.96% on VSS, within the 2.5% share, and the timing and slew figures moved
by at most 2 ps.

