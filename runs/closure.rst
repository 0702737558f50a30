Closure round after run 38
==========================

Runs 39 to 47 rebuilt every level with the clock structure, the port registers,
the lane's register-file grid and the ECO stage changed, each for a cause read
in the sign-off reports of runs 27, 28 and 38. Timing is at the slow corner.

Clock structure
---------------

Run 38 clocked the registers 500 to 570 ps after the die's clock pin, and the
east lanes' pins arrived 40 to 45 ps later than the tree stage had estimated.
The partition roots sat 85 um (lane) and 120 um (gather) of wire from the clock
port's buffer, which is where the 96.7 and 152.6 ps of clock-path slew were.

- Each partition's port buffer now drives a trunk of buffers no more than
  45 um apart to the centre of the tree's roots (three in the lane over 94 um).
  The gather's clock pin moved from its north corner to its west edge at the
  die's middle, 17 um from its registers' centroid, where the top's trunk
  arrives.
- The top builds its own trunk to the partitions' pins: a head buffer on the
  die's vertical axis under the clock pin, a buffered run along the north band
  and down each channel, mirrored about the axis, and a tap in each channel at
  the die's middle. The partitions' pins are held off the tree builder and hang
  on the taps. The delay that the partitions need against the top's registers
  is put at the head, where every partition shares it, or ahead of the top's
  own tree.
- The tree stage balances on placement estimates, so the global-route stage
  measures again. In a trial on run 38's views the top's own tree came out
  55 ps slower on global-route wires than its estimate, and the partitions'
  registers 57 to 76 ps early. The global-route stage now adds delay at the
  head until each partition is within half a buffer of the top's mean, then
  routes again (``grt_clock_pins.txt``):

  .. code-block:: text

     before the trunk's correction
     clk_core registers 2842 mean 598.0
     g_lane\[0\].u_lane/clk_core at 262.8, registers at 536.9, -61.0 from the top's mean
     g_lane\[1\].u_lane/clk_core at 253.7, registers at 527.9, -70.0 from the top's mean
     u_gather/clk_core at 192.2, registers at 522.0, -75.9 from the top's mean
     after the trunk's correction
     g_lane\[0\].u_lane/clk_core at 333.3, registers at 607.4, -2.3 from the top's mean
     g_lane\[1\].u_lane/clk_core at 324.5, registers at 598.6, -11.1 from the top's mean
     u_gather/clk_core at 289.0, registers at 618.8, +9.1 from the top's mean

- A leaf whose registers spread more than 40 um is split by location, since
  one gated leaf of the gather drove 15 registers over 81 um with 68 ps of
  slew at the typical corner.

Port registers
--------------

Run 27's lane missed setup by 21.6 ps at ``rd_rsp_data[1]``, whose register
was clocked 19 ps after the mean and drove the port through an ``INVx1`` and a
``BUFx2`` from far inside the lane. Port registers are now placed on free
sites nearest their pins and held there through global placement. In the first
trial (run 39) the lane's ports beside its last macro had no rows within 4 um,
and the legalizer moved their registers 30 um away, to -99.2 ps at placement.
The lane's ports now start above its macro row. The tree stage holds port
registers within 10 ps of the registers' mean, registers that take a data
input may not be early, and registers that drive an output may not be late.
The global-route stage moves those still off the mean to a nearer leaf (run 40:
-21.7 ps to -5.0 ps), counting the moves against each leaf's load, since
without the count 93 clock pins of run 41 slewed past 60 ps at the typical
corner.

The gather holds only its output registers at their pins. With its 1,112 input
registers held as well, the lanes' response pins overfilled M3 and M5 between
them, 994 gcells over capacity (run 42).

Register files
--------------

Run 27's lane dropped 1.23% on VDD at its register file ``u_lb0`` against the
0.5% share. OpenROAD's solver on the lane's grid with the workload's powers
read 1.23% with the macros' load alone and 0.22% with the logic's alone, so
the register file's 8.2 mW through eleven 96 nm M4 rails, crossed by two or
three M5 straps, was the cause. The register files now have straps of their
own, 0.216 um wide and 0.6 um apart, 1.7 um clear of the pin edge; the solver
then reads 0.35% with the macros alone. In run 41 the cells in the rows
between the two stacked register files sat under no strap and dropped 1.65%,
so the rows between stacked macros are now cleared.

ECO stage
---------

The ECO stage still swaps flavours first. What is left on the extracted wires
is then sized, buffered for slew and repaired for hold, and only the nets of
the changed cells are routed again in the same session, which extracts nothing
before writing its database. The reroute of run 38's top stopped once on
DRT-1231, on a pin that the ECO had not touched; the stage routes that cell's
nets again and goes on, and it ended with no violation. The first lane run
(41) left the repair's 15 new nets open, since they were made before the
incremental route listened; each net is now touched once it does.

Results
-------

The lane's sign-off run 44 is OPEN on IR drop alone.

==========================================  =========================  =========================
Figure (sign-off, slow corner unless named)  Run 27                     Run 44
==========================================  =========================  =========================
setup                                       -21.6 ps (one output)      +1.0 ps
hold                                        +3.0 ps                    +6.1 ps
clock pins at the typical corner            met                        met, 32.2 ps at most
port registers from the mean                --                         13.6 ps at most (44.4)
IR drop on VDD, VSS                         1.23%, 1.05%               0.546%, 0.303%
clock-path slew (own check, 80 ps)          96.7 ps at the root        85.5 ps at one pin
mean register latency, slow corner          274 ps                     325 ps
workload power                              73.4 mW                    73.4 mW
==========================================  =========================  =========================

The remaining VDD drop is at ``clkbal6616``, the register files' balancing
buffer in the core's bottom row under the register-file column, whose core
straps gave way to the register files' own; the same buffer's long input wire
is the one clock pin over 80 ps. Clearing that row as the rows between the
stacked macros were cleared is the next change. The lane's latency rose by
51 ps with its three trunk buffers.

The gather's sign-off run 45 misses setup by 22.7 ps on two endpoints and
passes everything else, clocks and IR drop among them.

==========================================  =========================  =========================
Figure (sign-off, slow corner unless named)  Run 28                     Run 45
==========================================  =========================  =========================
setup                                       +5.8 ps                    -22.7 ps (2 endpoints)
hold                                        +3.5 ps                    +5.1 ps
clock pins at the typical corner            11 pins over 60 ps         met
IR drop                                     0.44%                      met
clock-path slew (own check, 80 ps)          152.6 ps at the root       205.5 ps at a split leaf
mean register latency, slow corner          330 ps                     280 ps
workload power                              15.8 mW                    16.3 mW
==========================================  =========================  =========================

The two misses are the carry chain of ``u_response0.u_gy`` into
``step_y[20]``, behind three hold buffers and captured on a leaf that the
split made, whose twin buffer sits 72 um from its tree net. The same long
wires of the split leaves' twins are the clock-path slew at 205.5 ps, on 31
pins. The split mended the typical-corner pin slew but moved the long wire
from the leaf's output to the twin's input; a split that adds a buffer level
and keeps both halves beside their tree net is the next change. The gather's
route took 45 minutes and its ECO's reroute 40, at four threads.

The top
-------

Run 46 was a trial of the trunk and its global-route correction on run 38's
views (above). In run 47, on the final partitions, the tree stage's hold
repair stacked three HB4 cells on each tile input, 115 ps each at the slow
corner, and setup fell to -159.8 ps, where the fast corner had asked for about
15 ps; with HB4 and then HB3 left out it was -56.3 ps with six HB2 cells in
their place. The tile inputs' capture registers in the south band sit on
leaves with 85 to 105 ps of wire, later than the reference register at the
fast corner and earlier at the slow one. The first global route then ended
751 gcells over capacity at a fifth kept back, since the lanes' pins now stand
near the die's middle; at a tenth it routed with none, at -16.6 ps setup and
+4.9 ps hold, and the four lanes' pins arrived within 0.8 ps of one another
(``grt_clock_pins.txt``):

.. code-block:: text

   after the trunk's correction
   clk_core registers 2842 mean 587.1
   g_lane\[0\].u_lane/clk_core at 278.6, registers at 604.0, +16.9 from the top's mean
   g_lane\[1\].u_lane/clk_core at 278.2, registers at 603.6, +16.6 from the top's mean
   g_lane\[2\].u_lane/clk_core at 279.0, registers at 604.4, +17.4 from the top's mean
   g_lane\[3\].u_lane/clk_core at 278.2, registers at 603.6, +16.6 from the top's mean
   u_gather/clk_core at 326.5, registers at 606.4, +19.3 from the top's mean

The registers of every level now sit about 600 ps after the die's clock pin,
more than run 38's 500 to 570 ps, since the lane's own trunk adds 51 ps and the
top's trunk runs 121 um to each tap. Only the port buffer and the trunk's head
are common to the top's registers and a partition's, so the top's own tree
hanging on the taps is what would cut the part that pays the 5% derate twice.

Detailed routing of run 47 ended with 2 violations after 64 passes. On the
flow's extraction the routed top read setup -61.4 ps and hold -37.8 ps on 365
endpoints. The ECO stage's swaps took setup to +6.0 ps, and its hold repair
added 323 hold buffers. Their reroute stopped once on DRT-1231
(``u_splitter.slot_data[1][75]/SE``), was routed again whole, and still had
about 620 violations after 19 passes, so it was stopped. The top has no
final database and no sign-off run in this round; its rows in
``signoff/pending`` keep run 38's figures. Hold on the top needs fixing at the
tree, where the tile inputs' capture registers sit on slow leaves, not by
hundreds of buffers after routing.
