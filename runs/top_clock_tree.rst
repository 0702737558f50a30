Clock tree and global route of the top
======================================

Runs 22 to 26 took the top from placement to global routing on the views of
the globally routed partitions. Timing is at the slow corner.

Test pins into the ring domain
------------------------------

The first tree (run 23) reported -403 ps on paths from ``test_mode`` into the
ring node. In the flow's own timing the test pins are free, and the limit on
crossings from ``clk_core`` to ``clk_ring`` also counted the pins' port
budget, which starts at the registers' mean arrival (568 ps). Repair then
cloned and rebuffered along those paths. In the flow's timing the test pins
now get two core periods into the ring domain, as they do into the core.

Reset pins
----------

The second tree (run 24) missed by 482 ps from ``rst_core_n``:

.. code-block:: text

   0.00    0.00 v input external delay
   3.27    3.27 v rst_core_n (in)
  30.51   33.78 v hold5594/Y (BUFx2_ASAP7_75t_R)
  ...
  31.62  900.87 v hold4761/Y (BUFx2_ASAP7_75t_R)
  ...
 -482.41   slack (VIOLATED)

The reset pins are timed from the pin itself, and their hold check against
registers at 575 ps made repair string 32 hold buffers (900 ps) on the pin,
which then broke the one-period limit on the reset. In function the resets
enter synchronizers and in shift the tester holds them still while it clocks,
so the reset pins now have no hold check. The third tree (run 25) met setup by
15.7 ps and hold by 9.6 ps with 2,290 hold buffers.

=====  ==========  ==========  ========  ========  ====  ========  ==========
Run    Level       Stage       WNS (ps)  TNS (ps)  Hold  Overflow  Registers
=====  ==========  ==========  ========  ========  ====  ========  ==========
22     pyr_top     placement   +53.0     0         --    62        --
23     pyr_top     tree        -403.4    -210,910  6.3   --        --
24     pyr_top     tree        -482.4    -65,851   9.6   --        542 to 694
25     pyr_top     tree        +15.7     0         9.6   --        542 to 694
26     pyr_top     route       --        --        --    stop      --
=====  ==========  ==========  ========  ========  ====  ========  ==========

Global route
------------

Placement already left 62 gcells of M2 one track over (``Max H 1``), at the
partitions' edges, while every layer was below a quarter of its capacity. With
the flow's 20% capacity adjustment the global router did not converge: it ran
30 extra iterations, stripped the non-default rule of some clock nets
(``GRT-0273 Disabled NDR (to reduce congestion)``) and started again, nine
times in 70 minutes, and the run was stopped. A run that lets the router end
with that overflow and leaves it to the detailed router was not finished in
this round. The top therefore has no routed database, GDS or final netlist.

The tree clocks the top's registers from 542 to 694 ps, mean 576 ps. The
partitions' clock pins are reached at 280 to 313 ps. The flat run on the
clock-tree databases, without parasitics, puts the top's registers 60 ps after
the lanes' mean register latency and 85 ps after the gather's, so R9 is not
met yet. The balancing step aims the top's registers at their own mean and
should aim them at the partitions' mean latency instead.
