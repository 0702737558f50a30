Macro paths with the test logic in place
========================================

Every macro of the lane sits behind a collar that multiplexes its address,
write data and enables between the functional path and the BIST command, and
registers its read data at the macro pins. The statement of work names these
paths as the main timing risk, so they are reported on their own, per macro and
pin group, from the signed-off lane of run 27. Every group meets the core clock
in both modes at both corners. The smallest margins are 155.4 ps of setup (BIST
write data) and 10.3 ps of hold (functional write data at the fast corner).

What was run
------------

``checks/macro_paths.sh`` reads the lane's sign-off database
(``layout/final.odb``) with sign-off's extracted parasitics of one corner,
``constraints/pyr_lane.sdc`` in the mode, and the kit's views of that corner in
one OpenROAD session for each mode and corner (four sessions, two at a time,
73 s in all). ``checks/macro_paths.tcl`` is the session and
``checks/macro_paths_table.tcl`` writes ``runs/macro_paths.txt``. For this record
the sign-off folders of run 27 were read from a frozen copy of
``build/signoff``::

    bash checks/macro_paths.sh --signoff <copy of build/signoff> --run 27

After ``make signoff`` it runs on ``build/signoff`` with no arguments. It fails
when a session fails, when a figure is missing, or when a slack is negative.

The lane is timed alone. The four lanes are placed copies of one routed
partition, and every macro path starts and ends at a register inside the lane,
because the BIST commands and the functional addresses are both registered
there. The clock arrival at the lane's pin is common to launch and capture, so
lanes 0 to 3 give the same figures and each row of the table stands for four
macros (40 in all).

Modes
-----

Sign-off's ``func`` and ``bist`` modes read the same constraints: ``test_mode``
and ``scan_en`` are held at 0 and the collar select is left free. Both modes
therefore time the functional leg, the BIST leg and the select together, and
their reports are identical at every level (``runs/timing.rst``).

To separate the legs, the session holds the collar select by case analysis.
Synthesis merged the ten collars' equal ``bist_own`` registers into one flop,
``u_l0_bank0.bist_own``, whose output ``QN`` drives every collar multiplexer.
The session sets ``QN`` to 0 and then to 1 and keeps the value that cuts every
path from the BIST registers to the address pins as ``func`` (it was 1), and
the other as ``bist``. It stops if neither value does. The select itself is
timed with the case analysis removed, as the mode change.

Pin groups: address, write data, write enable and chip enable on the two RAMs,
and read address, write address, write data, write enable and read enable on
the register file. Read data is timed from the macro's outputs to the collar's
read register. The write mask of the register file is tied and has no path.

Results
-------

Worst slack in ps over the ten macros (``runs/macro_paths.txt``):

==============  =====  =====  =====  =====  =====  =====  =====  =====
Group           func setup    func hold     bist setup    bist hold
--------------  ------------  ------------  ------------  ------------
\               slow   fast   slow   fast   slow   fast   slow   fast
==============  =====  =====  =====  =====  =====  =====  =====  =====
address         463.9  630.7  94.4   13.9   368.3  575.3  118.1  21.3
write data      332.3  559.3  92.9   10.3   155.4  418.1  173.4  68.1
write enable    312.8  537.5  95.8   16.3   369.3  568.3  104.6  23.2
chip enable     458.9  617.0  90.5   14.7   319.2  543.4  94.4   16.9
read address    290.1  530.2  210.4  75.7   376.3  576.1  212.8  75.8
write address   408.2  592.9  195.2  66.5   379.0  579.5  208.5  71.9
read enable     334.2  555.0  219.0  80.0   357.3  570.1  216.2  79.2
read data       544.5  555.5  74.3   111.7  544.5  555.5  74.3   111.7
==============  =====  =====  =====  =====  =====  =====  =====  =====

The mode change, from the select into every macro input, has 39.8 ps of setup
at the slow corner (``u_l0_bank2`` write data) and 47.0 ps of hold at the fast
corner (``u_up_bank2``).

The worst setup path of every input group passes one gate (``AO21``,
``AO221``, ``AO32``, ``OAI21`` or ``OR2``) whose other input the held select
fixes. That gate is the collar multiplexer, and the table in ``runs/macro_paths.txt`` names it for every macro
and group. The BIST write data of the RAMs is the slowest group, because one
``level0_bist_data`` register fans out to the 256 data pins of the four level-0
banks (``{64{bist_data}}`` on each). The read data leaves the macro 239.8 ps
after its clock at the slow corner, which is the 218 ps of the typical view
with the 10% derate, and reaches its register through one buffer and the load
enable gate.

The macros are clocked about 40 to 50 ps ahead of the lane's registers at the
slow corner (``u_l0_bank0`` at 198.9 ps early and 227.8 ps late, against 241.1
and 278.3 ps at the registers beside it). That costs the input groups setup
and gives their hold a margin, and does the reverse for read data, whose hold
is smaller at the slow corner (74.3 ps) than at the fast (111.7 ps).

Hold at the macro inputs is the tightest figure: 10.3 ps on the write data of
``u_lb0`` and 12.9 ps on that of ``u_l0_bank0`` at the fast corner, against the
views' hold time of 50 ps.

Estimates and what was not checked
----------------------------------

- Every macro arc comes from the kit's typical-only Liberty, derated by 10% by
  the constraints, at both corners. All figures above are estimates.
- The lane was timed alone, not in the flat design. The paths between the
  top's BIST controllers and the lane's ``bist_`` inputs are port paths, which
  sign-off and ``checks/flat_timing.sh`` cover (``runs/timing.rst``).
- The typical corner was not run.
- The figures come from the frozen copy of run 27's sign-off folder, not from
  a rebuilt ``build/signoff``.

Bad inputs
----------

``checks/timing_reports_bad_input.sh`` gives the script and its table
writer bad inputs, each of which must fail: the gather's parasitics in place of
the lane's at the slow corner, session results with one figure removed, and
results with one hold slack set to -1.0 ps. All three failed as they must (61 s
with the timing excerpt cases). Its first run passed the wrong parasitics,
because OpenROAD prints ``[WARNING STA-1647]`` where the session looked for
``Warning``. The session now fails on either form and on any loaded driver
without parasitics.
