Tile stream input after RTL freeze
==================================

Sign-off run 38 missed setup at the slow corner by 78.0 ps on one endpoint of
``pyr_top``, from ``tile_valid`` to the ``tile_ready`` register, and the flat
run missed by 81.6 ps on the same endpoint. That register was clocked 91 ps
ahead of the mean register latency from which the port budget counts, and it
sat behind 390 ps of logic and wire from the pin. Its input was computed from
the beat on offer: ``tile_valid``, the lane field ``tile_data[81:80]`` and the
lane FIFO's next state, which also depends on the lane's ``pix_ready``.

.. code-block:: text

   Startpoint: tile_valid (input port clocked by clk_core)
   Endpoint: tile_ready$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   -0.0780   slack (VIOLATED)

The splitter's single stream register was replaced by a two-entry skid
buffer (``pyr_tile_splitter``). The beat on offer is written into a free slot,
and ``tile_valid`` and ``tile_ready`` are registered on the same edge.
``tile_ready`` is computed from the buffer's registered occupancy and the head
beat's departure alone. The latency from acceptance to the lane and the
one-cycle cost of a stall are unchanged, and the feed's unused ``space_next``
output was removed.

The bench and the mutants ran with ``signoff run --only
lock,design,bench,coverage,mutants`` at ``pyr_top``. Synthesis and the paths
below are from the flow's synthesis script and OpenSTA at the slow corner with
ideal clocks, before placement.

===========================================  ==========================  ==========================
Figure                                       Before (run 38)             After
===========================================  ==========================  ==========================
``tile_valid`` to its first register         5 gates, slack +233.6 ps    no gate, slack +401.0 ps
``tile_data`` to its first register          4 gates into ``tile_ready`` one AO21, slack +373.6 ps
bench runs                                   16 of 16                    16 of 16
``tile_cycles``, ``gather_latency``,         668, 16, 2,939              668, 16, 2,939
``bist_cycles``
coverage, lines and branches                 99.6%, 100%                 99.6%, 100%
mutants (all, control)                       26 of 30, 18 of 20          26 of 30, 18 of 20
synthesized cells, flops                     9,975, 3,098                10,456, 3,196
===========================================  ==========================  ==========================

The surviving mutants are the same as before (13, 15, 26 and 29 of the whole
draw, 90 and 109 of the control draw), none in the new logic. The one mutant
drawn in it (``offer_ready`` inverted) was killed.

The feed's pixel handshake is not changed. ``pix_load`` in ``pyr_pixel_feed``
still combines the lane's ``pix_ready`` with the FIFO count before the pair
registers' enables, which is the flat run's second setup endpoint (-0.2 ps
into lane 1's ``pix_data[29]``). The routed figures of the new netlist are in
the run table.
