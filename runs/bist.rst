Memory BIST on the final netlists
=================================

The 40 macros were tested through the register ring on the final netlists of
every level, assembled into the whole unit: the netlist of ``pyr_top`` with
four copies of the ``pyr_lane`` netlist and one of the ``pyr_gather``
netlist, the macro models in ``rtl/sim`` and the cell models of the ASAP7
platform. The netlists are the final ones of lane run 62, gather run 60 and
top run 67 (``build/<level>/8_final.v``; their SHA-256 sums head
``runs/bist.txt``). The netlists of runs 62, 60 and 64, of runs 56, 49 and
58, and run 38's in a frozen copy, gave the same figures cycle for cycle.

``checks/bist_results.sh`` builds two Verilator benches on that assembly. The
first is the project's testbench ``pyr_tb``. The second,
``checks/bist_results_tb.sv``, only writes and reads the ring registers. It
starts each macro alone, with one bit in ``BIST_SELECT_n`` and one lane in
``BIST_START``, polls ``BIST_STATUS_n`` until ``running`` clears, and then
starts all 40 macros together. With ``+macro_fault`` a macro model inverts
bit 0 of every read, and each fault run tests all 40 macros and must find a
fail bit on the named macro and on no other. The project bench runs
``+test=workload``, ``+test=bist`` and ``+test=bist_fault`` on the same
netlists, once with ``bank1.u_macro`` and once for each of the 40 macros.

.. code-block:: text

   bash checks/bist_results.sh

After ``make final`` the script needs no setting and reads
``build/<level>/8_final.v``; ``BUILD_DIR``, ``OUT_DIR`` and ``TABLE`` point it
elsewhere. The whole run took 703 s on the netlists of run 67 beside other runs (491 s on those of run 64, 873 s on those of run 58). The two benches are
built side by side with one job each, in about 10 minutes, and the 84
simulations then take under a minute, two at a time. ``runs/bist.txt`` is
written by the script and lists every macro and run.

Results
-------

Cycles are ``clk_core`` edges from the edge that takes the last beat of the
start frame to the answer of the first status read that shows the macro done.
They include the drain of 16 cycles before the sequencers start, the status
crossing of 2 to 13 ``clk_ring`` cycles and the polling interval, which is
about 68 cycles for one lane and about 270 when four lanes are polled. March
C- of 256 words is 2,560 operations.

===========  ======  ======  ================  ================  ======
Macros       Size    Count   Alone (cycles)    Together          Result
===========  ======  ======  ================  ================  ======
level 0      256x64  16      2,730 to 2,731    2,731 to 2,934    pass
upper        128x64  16      1,447 to 1,448    1,447 to 1,650    pass
line buffer  32x46   8       501 to 502        502 to 704        pass
all 40       --      40      --                2,934             pass
===========  ======  ======  ================  ================  ======

All 40 macros finish in 2,934 cycles against the specification's 6,000. The
project bench's workload gives ``FIGURE bist_cycles 2939`` on the same
netlists, as on the RTL. Each of the 40 fault runs flagged exactly the named
macro, and every run of the project bench ended with ``BENCH PASS``.

The script also shows that its own judges reject a bad input: the run with a
fault in lane 0's ``u_l0_bank0`` fails when it is judged as a clean run, and
fails again when the fault is taken to be in ``u_l0_bank1``.

Sequential cell models
----------------------

The first build read every cell from the platform's Verilog models. The
project bench then failed on the assembled netlists:

.. code-block:: text

   ERROR 52392 core edge 59: tile_ready is high for edge 60 inside the core reset
   ERROR 2555290 core edge 2878: BIST_STATUS_3 reads 03ff03ff, expected done 3ff fail 000
   ERROR 126984 core edge 143: warp1: response tag 9 for cam 0 level 2 x 0.127 y 2.128 tag 0 accepted on edge 127

Every macro failed BIST and every response came one edge early. The kit's
flip-flops and clock gates are UDP tables, which Verilator evaluates at once,
so a flop on a later branch of the clock tree took the value that a flop on an
earlier branch had loaded on the same edge. Two flops in series, the second
clocked through three ``BUFx2`` cells, showed this alone: with the kit's
``SDFHx1`` the second flop followed the first on the same edge. The
``SDFHx1`` to ``SDFHx4`` and ``ICGx*`` cells are therefore modelled in
``checks/bist_cells.sv`` with nonblocking assignments and a clock-low latch,
and the combinational cells stay the kit's own. A netlist with any other
sequential cell fails to build.

==============================================  =========================  ========================
Project bench on the assembled netlists          Kit sequential models      ``checks/bist_cells.sv``
==============================================  =========================  ========================
``+test=workload``                              FAIL, 20 errors            PASS, 2,939 cycles
``+test=bist_fault``, lane 0 ``u_l0_bank3``     FAIL, all 40 macros fail   PASS
generated C++                                   163 MB                     64 MB
simulation speed                                about 240 cycles/s         about 4,200 cycles/s
==============================================  =========================  ========================

Not checked
-----------

The simulation has no delays. That the test runs at speed rests on the
888 ps clock of the benches together with the sign-off timing of the
``bist`` mode. The macro models are the project's own and model only a
stuck read bit, so address-decoder and coupling faults were not injected.
The script is not yet one of the steps of ``make signoff``.
