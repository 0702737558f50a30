Surviving mutants
=================

Sign-off draws 30 mutants of each level's RTL and a control draw of 20, and
runs every bench run on each. The lane is judged with the top-level bench and
the lane's own bench (``tb/pyr_lane_tb.sv``), which stalls the pixel stream
after every pair position and reads every answer word by word. The runs below
are ``signoff run --only bench,coverage,mutants`` at ``pyr_lane`` and
``pyr_top`` with the lane bench and the RTL of the skid buffer, and for the
top the whole sign-off of run 67, on the RTL with the core reset copies of
each lane (``runs/closure3.rst``). That RTL change moved the top's draw: its
survivor 27 is the fault that the draw before numbered 26, and the draw no
longer takes the ring-reset bypass that the draw before numbered 29, so that
survivor is not in this draw. It is listed below with the run that now kills
it.

=========  ====================  ====================  =================================
Level      Caught, all           Caught, control       Survivors
=========  ====================  ====================  =================================
pyr_lane   28 of 30 (27 before)  20 of 20              13, 29 (both equivalent)
pyr_top    28 of 30 (27 before)  19 of 20              13, 27, 90
=========  ====================  ====================  =================================

The lane bench kills lane mutant 10 in its ``bist`` run, where the status-2
answers carry data bit 58. Two tiles back to back on lanes 1 to 3 at the end
of the top's ``tiles`` run kill top mutant 109. Top mutant 15 kept lane 3's
line buffer 0 from setting its fail bit, which only a faulty line buffer 0
shows. The top bench's two broad fault runs now fault every macro whose name
ends in 0 (``+macro_fault=0.u_macro``) and every one ending in 1, line buffer
0 of every lane among them, and the mutant run on them (603 s) kills it.

Equivalent survivors
--------------------

========  =====  ==================================================================
Level     Index  Why no test at the pins can see it
========  =====  ==================================================================
pyr_lane  13     Line buffer 1's register inverts bit 21 while it holds. The build
                 and the BIST compare read that register only in the cycle after it
                 loads. A held value is used only in the flush after the last pair,
                 and nothing computed there is written to a bank.
pyr_lane  29     ``level1_row[5]`` stuck at 0 in the partial-row flag. The flag
                 differs only at row count 36, which exists only in the flush, and
                 level-1 row 15 is written from row-35 data. Ten tiles read back at
                 every level-1 quad still match.
pyr_top   13     Upper bank 2's write bit 61. The gather drops bits 63 to 57 of a
                 word, and the BIST path does not use the mutated bit.
pyr_top   27     Lane 3's level-0 background stuck at 1. March C- writes and expects
                 the same bit, the macro models fail only by inverting bit 0, and a
                 build rewrites every word before it is read.
pyr_top   90     Lane 0's level-2 ``correction_y_1`` loads every cycle. The fault
                 needs a stall after a pair at position 1 mod 4, inside a beat, and
                 the tile stream stalls a lane only between beats. The lane bench,
                 which can make that stall, kills the same fault applied at the lane.
========  =====  ==================================================================

Survivor that is not equivalent
-------------------------------

Top mutant 29 of the draw before run 67 removes the test-mode bypass of the
core-side copy of the ring reset. The core side of both bridges then enters
and leaves a test-mode ring reset two ``clk_core`` edges late. At the nominal
clocks that stays inside the ring reset's windows at the pins, except for a
BIST start whose command request rises just before the reset.

The ``reset_sweep`` run now ends with that case in test mode. It drops
``rst_ring_n`` so that the second or the third ``clk_core`` edge after the
ring edge that raises the command request is the first to sample it low, four
times each. The core loads the command two ``clk_core`` cycles after the
request at the earliest, so each of these starts must be lost. A reset one
ring cycle later must leave the start to run.

The current draw does not take this fault, so it was applied to a copy
of the RTL, with ``test_mode`` of ``u_ring_reset_core_sync`` in ``pyr_top``
tied to 0. The bench was built with Verilator (``--binary --timing``) and run
at the nominal clocks. On the copy every early reset let the start run:

.. code-block:: text

   ERROR 56855290 core edge 64026: test-mode ring reset sampled on core edge 2 after the command request: the start ran
   ERROR 58745290 core edge 66155: test-mode ring reset sampled on core edge 3 after the command request: the start ran
   ...
   ERROR 70085290 core edge 78925: test-mode ring reset sampled on core edge 3 after the command request: the start ran
   BENCH FAIL 8 errors

=======================  ==================  ==================================
Bench                    RTL                 RTL with mutant 29
=======================  ==================  ==================================
before, all 12 runs      pass                pass
now, ``reset_sweep``     pass                fail, 8 errors
now, the other 11 runs   pass                pass
=======================  ==================  ==================================

``reset_sweep`` with seeds 1 to 24, which move the ring clock's phase, passes
on the RTL and fails with 8 errors on the copy. ``signoff run
signoff/pyr_top.toml --only design,bench`` passes all 12 runs with the new
bench. Coverage and the mutant draw were not run again.
