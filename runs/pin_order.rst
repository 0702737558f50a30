Pin order of the top against the placed die
===========================================

The south pins of ``pyr_top`` are placed by the top's floorplan from the
pin-order file ``flow/pyr_top/pin_order.txt``, and the interface
specification gives that order under Pin order. Until this run the layout
target check held the die only to the five pin groups by name pattern
(``tile_*``, ``warp0_req_*`` and so on). A pin moved inside its group, or a
file that no longer matched the die, passed.

The check ``pin_order_file`` was added to ``checks/layout_targets.tcl`` and
named in ``checks/targets/pyr_top.tcl``. It reads the file and requires that
every listed pin is on the south edge and east of the pin listed before it,
that the file runs through the five groups in their order, that no name is
listed twice, and that no other signal pin is on the south edge. A file that
can't be read fails the check.

Run on the final database of run 38 (``pyr_top/8_final.odb`` of a frozen
copy of that run's build folder, written ``<copy>`` below):

.. code-block:: text

   LEVELS=pyr_top DATABASE=<copy>/pyr_top/8_final.odb \
     openroad -no_init -no_splash -threads 1 -exit checks/layout_targets.tcl

   PASS pyr_top pin_order: tile_* 167.6 to 176.9, warp0_req_* 177.0 to 180.7, warp0_rsp_* 180.8 to 189.2, warp1_req_* 189.3 to 193.0, warp1_rsp_* 193.1 to 201.5
   PASS pyr_top pin_order_file: 354 pins of flow/pyr_top/pin_order.txt placed west to east in its order on the south edge

Bad inputs
----------

Each bad input was made in a scratch copy of ``checks/`` and
``flow/pyr_top/`` and run against the same database.

======================================  ======  ==============================================================
Copy of the pin-order file              Result  Line of the check
======================================  ======  ==============================================================
``warp0_req_x[3]`` and ``[4]`` swapped  FAIL    warp0_req_x[3] at 177.468 um is not east of warp0_req_x[4]
                                                at 177.564 um
``tile_data[95]`` left out              FAIL    tile_data[95] is on the south edge but not in the file
``warp0`` response ahead of request     FAIL    41 out of order or place, the first warp0_req_valid is listed
                                                after the group warp0_rsp_*
file missing                            FAIL    cannot be evaluated, couldn't open "flow/pyr_top/pin_order.txt"
the file as committed                   PASS    354 pins placed west to east in its order
======================================  ======  ==============================================================

The group check ``pin_order`` passed the first three copies, since it sees
only name patterns. ``checks/bad_layout.sh`` has no case for the new check
yet, and ``checks/layout_checks.sh`` was not run as a whole, since it reads
the live ``build/`` folders.

Utilization of the top's own cells failed in the same run (33.4%, band 50% to
65%), as recorded for run 38.
