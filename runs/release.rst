Release run (run 68) and the routed branch trial (run 69)
==========================================================

Run 68 is the release run of release 1.0: ``make signoff`` on a clean
checkout of commit d6a88d7, with an empty ``build/`` folder, which built
every level from synthesis to GDS, ran ``signoff run --record`` at each level
and then the project's own checks. Run 69 is a trial of the top's tree in a
scratch checkout, routed and judged there; it is not in the flow. Timing is at
the slow corner unless named.

What changed before the release run
-----------------------------------

- ``make signoff`` (``checks/signoff.sh``) builds the partitions side by
  side (``make -j 3``) and signs them off side by side (7 cores each), then
  the top (14 cores), and passes ``--record``, so that the release's figures
  are written to ``runs/signoff.csv``. Each level's stages after placement
  run at the thread count pinned in its ``backend.mk`` and the earlier ones at
  ``THREADS``, so a parallel build gives the same databases.
- The first parallel try stopped after a minute: the gather's floorplan
  stamp read ``build/pyr_lane/2_floorplan_ports.tcl`` before the lane's
  floorplan had written it (``sha256sum: ... No such file or directory``).
  The order-only prerequisite that should have held it back was written as
  ``$$(filter %_ports.tcl,...)`` inside a pattern rule, where make takes the
  ``%`` for the stem, so it was empty; serial builds had hidden it, since the
  lane comes first. The Makefile now works the list out outside the rule
  (``<level>_FLOORPLAN_AFTER``), and the top's final stage also waits for the
  partitions' GDS, which its stamp reads.
- ``flow/scripts/gds.py`` writes GDS without time stamps
  (``gds2_write_timestamps = False``). Two streams of the lane's final DEF
  were then byte for byte equal; before, 1,932 bytes of the library and cell
  headers differed, so each new stream of a partition changed the top's
  final stamp and made its sign-off reports look stale.

The IR item tried again
-----------------------

``signoff run signoff/pyr_top.toml --only ir`` with sign-off 1.6d on run 67's
database read the same figures as before, 4.1664% on VDD at
``g_lane[3].u_lane`` (297.513, 51.117) and 3.7844% on VSS at
``g_lane[0].u_lane``, with each lane's 73.24 mW in its current file; the
``pyr_top:ir`` row stays a ``tool:`` item.

The release run (run 68)
------------------------

A clone of commit d6a88d7 into an empty folder, then ``make signoff`` (from
22:38 to 03:01 on 2026-12-27 and 28, 4 h 23 min, on the machine's 15 cores):

- Build (``make -j 3 final views``): 3 h 14 min, to 01:52, set by the gather's
  detailed route at its pinned four threads (2 h 36 min in run 60). Every
  database of every stage, the netlists and the partitions' views came out
  byte for byte those of runs 62, 60 and 67 (compared with ``cmp`` against
  the build of those runs, stage by stage from synthesis to ``8_final.odb``
  and ``8_final.v``). The SPEF files differ only in their ``*DATE`` line, and
  the GDS only in the time stamps that the earlier streams carried.
- Sign-off (``signoff run --record``, the partitions side by side, then the
  top):

  .. code-block:: text

     SIGNOFF PASS pyr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pyr_gather: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
     SIGNOFF OPEN pyr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

  with the figures of runs 62, 60 and 67: setup +2.7, +5.2 and +9.6 ps, hold
  +3.8, +3.3 and +5.6 ps, power 73.2, 16.3 and 318.0 mW. The top's clock
  pins read at most 46.2 ps at the typical corner, and its port registers
  stand within 25.4, 25.1 and 26.6 ps of their mean at the slow, typical and
  fast corners (44.4 ps allowed). The ``lock`` check
  had no locked limits beside the clean checkout and compared nothing there
  (N/A); ``signoff lock`` in the working checkout gives ``LOCK PASS`` (0 of 3
  locked files missing or changed). ``runs/signoff.csv`` is the file that
  the run recorded.
- The summary of ``make signoff`` (``build/signoff_summary/results.txt``),
  whose project's checks ran on the run's final netlists and on sign-off's
  parasitics:

  .. code-block:: text

     PASS build
     PASS pyr_lane: SIGNOFF PASS pyr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     PASS pyr_gather: SIGNOFF PASS pyr_gather: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
     FAIL pyr_top: SIGNOFF OPEN pyr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record (log: build/signoff_summary/pyr_top.log)
     PASS four-state
     FAIL floorplan-targets (log: build/signoff_summary/floorplan-targets.log)
     FAIL layout-targets (log: build/signoff_summary/layout-targets.log)
     PASS ir-floorplan
     PASS scan-shift
     PASS bist-results
     PASS flat-timing
     PASS macro-paths
     PASS budgets
     PASS timing-excerpts
     11 passed, 3 failed

  Four-state simulation passed 10 of 10 outputs, scan 16 of 16 checks, BIST
  40 of 40 macros in 2,934 cycles with each injected fault on its own macro,
  flat timing +3.4 ps setup at the slow corner and +2.7 ps hold at the fast
  corner in func and bist, the floorplan IR check 0.285% in the lane (0.326%
  before the rows under its macro row were cleared, 1.087% on run 27's grid),
  0.217% in the gather and 1.349% on VDD and 1.268% on VSS at the top, whose
  M8 and M9 straps stand 5.2 um apart, and every macro pin group met the core
  clock; the budgets and the timing excerpts were written again with the same
  figures (the committed ``runs/bist.txt``, ``runs/scan.txt`` and
  ``runs/timing/flat.txt`` are this run's, and differ from run 67's only in
  paths and wall times). The netlist and report paths of ``runs/bist.txt`` and
  ``runs/scan.txt`` were later rewritten from the build machine's absolute
  paths to ``build/...``, as their generators now write them.
  The three failures are the misses that ``signoff/pending`` lists:
  ``floorplan-targets`` fails on the top's utilization at the floorplan
  (22.0% in ``3_scan.odb`` against 54% +/- 1) and after placement (23.9%
  against the 50 to 65% band), ``layout-targets`` on the top's utilization
  after routing (32.5%) and on the clock-path slew of every level (108.4 ps
  in the lane, 156.8 ps in the gather, 125.3 ps at the top at the slow
  corner), and the top's verdict is ``SIGNOFF OPEN`` on the IR item.

Hand-off from the release checkout
----------------------------------

``make -j2 handoff`` in the same checkout after ``make signoff`` (5 min
48 s) wrote the 13 views of each level, the partitions' six latency files
and the pin-order file, 46 files in its manifest
(``build/handoff/manifest.txt``). It first
ran the lane's and the gather's final stage again, as ``doc/integration.rst``
(Hand-off views) describes for a run on ``build/`` itself, although their
stamps were unchanged; the stage gave the same ``8_final.odb``, ``8_final.def``
and ``8_final.v`` byte for byte, and the lane's new stream equals the one
that run 68's sign-off read (both equal a test stream of run 62's DEF made
before the run; the gather's was not compared). The timing netlist of each level in the hand-off is
sign-off's netlist of run 68 byte for byte.

A first ``make -j2 handoff``, started while the project's checks of the
release run were still running, was stopped by hand 35 s into that final
stage, and make's delete-on-error rule removed the lane's and the gather's
``8_final.odb``, ``8_final.def`` and ``8_final.v``. They were put back at
once from the build of runs 62 and 60, which ``cmp`` had found byte for byte
equal to run 68's (the later rerun of the final stage confirmed all six
files), with their old modification times, so that ``checks/flat_timing.sh``
and ``checks/budgets.sh``, which compare the final database's date with
sign-off's files, went on reading sign-off's netlists and parasitics. The
checks then running (BIST on the final netlists) had read their netlists
before that, and passed.

Branches split as well, routed (run 69, trial)
----------------------------------------------

The trial of ``runs/closure3.rst`` (branches split as well, on run 67's
placement) was routed and judged in a scratch checkout, so that the next
rebuild of the top can weigh it on routed figures. Its detailed route and its
ECO stage ran at four threads, where the flow pins the top at eight, so its
wires are not those that the flow would give; its partitions are those of
runs 62 and 60. The flow of this repository stays run 67's.

- Route: 41 minutes at four threads, no violation left, no antenna net.
- ECO: -12.1 ps setup on 7 endpoints and +3.4 ps hold before; 6 cells
  swapped to a faster flavour; +9.5 ps setup and +3.4 ps hold after.
- Clock-path slew (``checks/clock_slew.tcl`` on the final extraction):
  80.9 ps at the slow corner at ``clksplit3680/A`` (a BUFx12 twin), 3 pins
  over the 80 ps limit, against 125.3 ps and 64 pins in run 67; 79.8 ps at
  the fast corner and 78.3 ps at the typical corner, both within the limit.
- Sign-off (``signoff run signoff/pyr_top.toml -j 10`` with its own
  ``--out``): setup +9.5 ps, hold +1.7 ps (+5.6 ps in run 67); routing, DRC,
  LVS, clocks, electrical and every function check passed. The verdict was
  ``SIGNOFF FAIL`` on ``levels`` and ``record``, since the scratch checkout
  linked the partitions' GDS of the main build, which had been streamed again
  (with time stamps) after their own sign-off runs: sign-off then counted no
  power for the partitions (8.8 mW for the whole unit against 318.0 mW), and
  its IR check, which read 0.64%, is no result. It shows only that the top's
  own cells and grid drop little once the lanes' current is left out.
- Flat timing (``checks/flat_timing.sh --source signoff`` on that run's
  netlists and extraction): hold +2.2 ps at the fast corner, but setup
  -4.0 ps on one endpoint at the slow corner in func and bist, from
  ``tile_data[90]`` to ``u_splitter.slot_data[1][90]``: the input's budget
  counts from a register of lane 0 clocked at 503.3 ps, the splitter register
  captures at 443.1 ps, and the path carries three hold buffers (208.7 ps).
  The partitions' registers stand 18.6 ps (lanes) and 21.9 ps (gather) after
  the top's mean at the slow corner, where run 67's flat timing had them
  9.8 ps and 12.5 ps after; the top's mean moved from 461.8 to 454.3 ps.

The trial meets the clock-path limit at two corners of three and misses it by
0.9 ps at the slow one, but it costs the top 3.9 ps of hold and flat timing
its setup margin at the stream input, since the branch splits make the top's
registers earlier against the partitions. Taking it into the flow needs the
splitter's input registers clocked later (or the input's hold buffers
removed) in the same change; it was not taken into this release.

What is left
------------

- The top's verdict is ``SIGNOFF OPEN`` on the ``tool:`` item
  ``pyr_top:ir`` alone, so the unit is not signed off at release 1.0; the
  lane and the gather pass.
- The project's clock-path slew check (80 ps in the SDC) fails at every
  level: 108.4 ps at the lane's lower register file, whose two clock pins
  take 50 fF from one BUFx12 whose own input reads 80.3 ps; 156.8 ps at the
  gather's pulled twins; 125.3 ps at the top, where run 69 shows that
  splitting the wide branches reaches 80.9 ps but moves the top's registers
  earlier against the partitions. Closing it needs the partitions rebuilt
  with the branch split and the splitter's input registers retimed against
  the stream's budget in the same change.
- The top's utilization (22.0% at the floorplan, 32.5% after routing)
  stays below 54%, with the three attempts listed in ``signoff/pending``.
- ``make handoff`` on ``build/`` runs the partitions' final stage again
  although its stamp is unchanged; it costs about two minutes and changes no
  file, and its cause in the Makefile was not found.
