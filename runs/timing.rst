Timing by mode
==============

Each level is signed off in three modes, ``func``, ``shift`` and ``bist``, at the
slow (SS) and fast (FF) corners, and the flat design is timed in the same modes
by ``checks/flat_timing.sh``. The excerpts in ``runs/timing/`` give, for each
mode and corner, the summary lines and the worst path of every path group:

==============================  ==============================================
File                            Source
==============================  ==============================================
``runs/timing/pyr_lane.txt``    sign-off run 62, ``timing/MODE/CORNER/*.rpt``
``runs/timing/pyr_gather.txt``  sign-off run 60, the same reports
``runs/timing/pyr_top.txt``     sign-off run 67, the same reports
``runs/timing/flat.txt``        ``checks/flat_timing.sh`` on runs 62, 60 and 67
==============================  ==============================================

A level's summary lines are the slack items of its sign-off ``report.json``
(setup, hold, output setup, output hold and pulse width). The flat summary is
the row of ``summary.txt`` and the slack lines of ``results.txt``.

How the modes differ
--------------------

All three modes read the level's one SDC, which switches on ``SIGNOFF_MODE``:

=====  ============  ============  =======================  =====================
Mode   ``clk_core``  ``clk_ring``  Case analysis            Port delays
=====  ============  ============  =======================  =====================
func   888.9 ps      10 ns         ``test_mode`` and        the specification's
                                   ``scan_en`` at 0         budgets
bist   888.9 ps      10 ns         the same as in func      the same as in func
shift  5 ns          5 ns          ``test_mode`` and        2.5 ns on every port
                                   ``scan_en`` at 1
=====  ============  ============  =======================  =====================

``bist_mode`` is a data input of the lane and is held in no mode, so ``func``
and ``bist`` time the functional and the BIST legs of every collar together.
Their reports are identical at every level and corner. ``runs/macro_paths.rst``
separates the two legs at the macros.

Results
-------

Worst slack in ps (sign-off's figures for the levels, runs 62, 60 and 67, the
lesser of the register and output items; ``checks/flat_timing.sh`` for the
flat design, on runs 62, 60 and 67):

==========  =====  ==========  ==========  ==========  ==========
Level       Mode   Setup SS    Hold SS     Setup FF    Hold FF
==========  =====  ==========  ==========  ==========  ==========
pyr_lane    func   +2.7        +3.8        +107.9      +5.1
pyr_lane    bist   +2.7        +3.8        +107.9      +5.1
pyr_lane    shift  +1,236.0    +3.8        +1,341.2    +5.1
pyr_gather  func   +5.2        +12.3       +91.0       +3.3
pyr_gather  bist   +5.2        +12.3       +91.0       +3.3
pyr_gather  shift  +1,244.0    +12.3       +1,324.4    +3.3
pyr_top     func   +9.6        +21.8       +235.8      +5.6
pyr_top     bist   +9.6        +21.8       +235.8      +5.6
pyr_top     shift  +188.6      +21.8       +497.0      +5.6
flat        func   +3.4        +17.4       +229.8      +2.7
flat        bist   +3.4        +17.4       +229.8      +2.7
flat        shift  +188.6      +17.4       +497.0      +2.7
==========  =====  ==========  ==========  ==========  ==========

Every figure is met. Runs 62, 60 and 64 had read -11.2 ps at the top, at its
core reset into lane 3's BIST controller, and -35.6 ps flat, at
``scan_in[21]`` into lane 2's scan input (``runs/closure3.rst``); runs 56, 49
and 58 read +2.1 ps at the top and -6.9 ps flat on 14 tile input registers;
run 38's top read -78.0 ps and -6.7 ps and its flat run -81.6 ps and -13.4
ps.

Two figures need a word. Hold in ``shift`` equals hold in ``func`` at every
level. The kit's ``SDFH`` flops carry a hold check on ``D`` with no ``when``
condition beside the two that require ``SE`` low, so ``D`` stays timed while
``scan_en`` is 1, and the flat run's worst hold path reads the same in
``shift`` as in ``func``. The top's worst ``shift`` setup is in the path
delay group, from ``rst_ring_n`` to ``u_command_bridge.hold[11]`` (188.6 ps in run 67
against the 888.9 ps maximum delay), because in test mode the reset pin passes
the synchronizer and reaches the ring logic through gates.

Commands and run times
----------------------

The excerpts and the flat run were made from ``build/signoff`` with no
arguments, after the top's sign-off run 67::

    bash checks/flat_timing.sh
    python3 checks/timing_excerpts.py

The flat run took about 6 minutes (six sessions of under 2.5 min, four at a time with ``FLAT_JOBS=4``),
the excerpts under a second. Run 38's excerpts had been cut from a frozen copy
of its sign-off folders (``--signoff <copy> --flat <folder>``).
``checks/timing_excerpts.py`` takes the run numbers from the current rows of
``runs/index.rst``, or from ``--run LEVEL=NUMBER``. It fails, and writes
nothing, when a report, a summary item or a path's group or slack line is
missing (``checks/timing_reports_bad_input.sh`` removes one report and the
slack lines of another, and both failed).

The typical corner was not cut. No report holds a recovery or removal path
group.
