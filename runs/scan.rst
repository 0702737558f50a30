Scan chains on the final netlists
=================================

``checks/scan_shift.sh`` flushes every chain of every level on its final
netlist in Icarus with the platform's cell models, in shift mode with
``scan_en`` and ``test_mode`` high. Each clock is pulsed alone, so a chain
that mixes clocks shifts on neither. A random stream enters every
``scan_in`` pin and the delay at which it leaves ``scan_out`` gives the
chain's length, which must equal the stitching report and be at most the
specification's 800 flops. The sum of the lengths must equal the flops of
the netlist. At the top a walking one shows which partition pin each pass-through
chain reaches, with the partitions modelled from their abstracts as straight
wires. The script also writes ``runs/scan.txt``, one row a chain with its
pins, clock, length and flush result.

.. code-block:: text

   bash checks/scan_shift.sh

It read the final netlists and stitching reports in ``build/``: lane run 62,
gather run 60 and top run 67 (their SHA-256 sums head ``runs/scan.txt``), in
281 s, two simulations at a time beside other runs (top run 64 had its own
chains one flop shorter, before the four reset copies of run 65; lane run 56,
gather run 49 and top run 58 gave the same chains before). Run 38's netlists, from a frozen copy, had
given the lane's and the gather's chains as below and the top's own chains
684 or 685 flops.

Results
-------

==============  ======  =====  ==============  ======================  =======
Level           Chains  Flops  Longest         Clocks                  Flush
==============  ======  =====  ==============  ======================  =======
``pyr_lane``    8       4,609  577 of 800      ``clk_core``            pass
``pyr_gather``  6       4,190  699 of 800      ``clk_core``            pass
``pyr_top``     43      3,200  711 of 800      38 partition chains,    pass
                                               4 ``clk_core`` and 1
                                               ``clk_ring``
==============  ======  =====  ==============  ======================  =======

The lane's chains hold 576 flops each and one holds 577. The gather's hold 698
or 699. The top's chains 0 to 31 pass straight through to the eight chains of
each lane, in lane order, and chains 32 to 37 to the six of the gather. Its
own flops are on chain 38 (``clk_ring``, 359 flops) and chains 39 to 42
(``clk_core``, 710 or 711 flops). The whole unit has 25,826 scan flops on the
43 chains of the top's pins, the longest with 711 flops.

Each level's flush was also judged against bad inputs, and every one failed
as it must: a stitching report with one length or one clock changed, a limit
one below the longest chain, a copy of the netlist with the SI pin of its
middle flop tied to ``scan_en``, and at the top a pin map with two partitions
swapped. 16 of 16 checks passed.

Not checked
-----------

The flush has no delays, so it shows the order and length of each chain and
not its timing at 200 MHz, which the sign-off timing of the ``shift`` mode
covers. Capture was not simulated.
