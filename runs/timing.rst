Timing by mode
==============

Each level is signed off in three modes, ``func``, ``shift`` and ``bist``, at the
slow (SS) and fast (FF) corners, and the flat design is timed in the same modes
by ``checks/flat_timing.sh``. The excerpts in ``runs/timing/`` give, for each
mode and corner, the summary lines and the worst path of every path group:

==============================  ==============================================
File                            Source
==============================  ==============================================
``runs/timing/pyr_lane.txt``    sign-off run 56, ``timing/MODE/CORNER/*.rpt``
``runs/timing/pyr_gather.txt``  sign-off run 49, the same reports
``runs/timing/pyr_top.txt``     sign-off run 38, the same reports
``runs/timing/flat.txt``        ``checks/flat_timing.sh`` on runs 27, 28 and 38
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

Worst slack in ps (sign-off's figures for the levels, runs 56, 49 and 38, the
lesser of the register and output items; ``checks/flat_timing.sh`` for the
flat design, on runs 27, 28 and 38):

==========  =====  ==========  ==========  ==========  ==========
Level       Mode   Setup SS    Hold SS     Setup FF    Hold FF
==========  =====  ==========  ==========  ==========  ==========
pyr_lane    func   +2.7        +3.8        +107.9      +5.1
pyr_lane    bist   +2.7        +3.8        +107.9      +5.1
pyr_lane    shift  +1,236.0    +3.8        +1,341.2    +5.1
pyr_gather  func   +5.4        +9.3        +95.7       +4.2
pyr_gather  bist   +5.4        +9.3        +95.7       +4.2
pyr_gather  shift  +1,242.9    +9.3        +1,329.1    +4.2
pyr_top     func   -78.0       +18.2       +92.7       -6.7
pyr_top     bist   -78.0       +18.2       +92.7       -6.7
pyr_top     shift  +197.5      +18.2       +436.4      -6.7
flat        func   -81.6       +18.2       +84.0       -13.4
flat        bist   -81.6       +18.2       +84.0       -13.4
flat        shift  +197.5      +18.2       +436.4      -13.4
==========  =====  ==========  ==========  ==========  ==========

The negative figures are the open items of ``signoff/pending``: the top's ``tile_valid`` to ``tile_ready`` path and
its 10 hold endpoints into lane 3's ``pix_data``, and the flat run's two setup
and 85 hold endpoints at the lanes' inputs.

Two figures need a word. Hold in ``shift`` equals hold in ``func`` at every
level. The kit's ``SDFH`` flops carry a hold check on ``D`` with no ``when``
condition beside the two that require ``SE`` low, so ``D`` stays timed while
``scan_en`` is 1, and the flat run's worst hold path (``pix_data[73]`` into
lane 3's ``pair_0[13]``, at ``D``) reads -13.4 ps in ``shift`` too. The top's worst ``shift`` setup is in the path
delay group, from ``rst_ring_n`` to ``u_command_bridge.hold[11]`` (197.5 ps
against the 888.9 ps maximum delay), because in test mode the reset pin passes
the synchronizer and reaches the ring logic through gates.

Commands and run times
----------------------

The top's excerpt and the flat one were cut from a frozen copy of the sign-off
folders of runs 27, 28 and 38, and the flat run was made on the same copy::

    FLAT_JOBS=2 bash checks/flat_timing.sh --source signoff --signoff <copy> --out <folder>
    python3 checks/timing_excerpts.py --signoff <copy> --flat <folder>

The flat run took 6 min 22 s (six sessions of about 2 min, two at a time), the
excerpts under a second. The gather's excerpt was cut later from its sign-off
run 49 in ``build/signoff``, and the lane's from its run 56, with
``python3 checks/timing_excerpts.py --only LEVEL --run pyr_top=38``
(the top has no current run since it was rebuilt). After ``make signoff`` both run without arguments.
``checks/timing_excerpts.py`` takes the run numbers from the current rows of
``runs/index.rst``, or from ``--run LEVEL=NUMBER``. It fails, and writes
nothing, when a report, a summary item or a path's group or slack line is
missing (``checks/timing_reports_bad_input.sh`` removes one report and the
slack lines of another, and both failed).

The typical corner was not cut. No report holds a recovery or removal path
group.
