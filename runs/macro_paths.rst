Macro paths with the test logic in place
========================================

Every macro of the lane sits behind a collar that multiplexes its address,
write data and enables between the functional path and the BIST command, and
registers its read data at the macro pins. The statement of work names these
paths as the main timing risk, so they are reported on their own, per macro and
pin group, from the signed-off lane of run 62 (``runs/macro_paths.txt``; run 56 gave the same table). Every
group meets the core clock in both modes at both corners. The smallest margins
are 176.2 ps of setup (BIST write data of ``u_l0_bank2``) and 15.1 ps of hold
(functional address of ``u_up_bank2`` at the fast corner). Run 27's lane gave
155.4 ps and 10.3 ps.

What was run
------------

``checks/macro_paths.sh`` reads the lane's sign-off database
(``layout/final.odb``) with sign-off's extracted parasitics of one corner,
``constraints/pyr_lane.sdc`` in the mode, and the kit's views of that corner in
one OpenROAD session for each mode and corner (four sessions, two at a time).
``checks/macro_paths.tcl`` is the session and
``checks/macro_paths_table.tcl`` writes ``runs/macro_paths.txt``. The table was
written from ``build/signoff`` with no arguments, after the lane's sign-off run
56; run 27's figures had come from a frozen copy of its sign-off folder
(``--signoff <folder> --run 27``). It fails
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

Worst slack in ps over the ten macros (``runs/macro_paths.txt``, run 62):

==============  =====  =====  =====  =====  =====  =====  =====  =====
Group           func setup    func hold     bist setup    bist hold
--------------  ------------  ------------  ------------  ------------
\               slow   fast   slow   fast   slow   fast   slow   fast
==============  =====  =====  =====  =====  =====  =====  =====  =====
address         443.0  612.0  95.6   15.1   323.6  551.4  181.8  69.1
write data      317.1  556.0  113.8  21.9   176.2  445.0  232.6  106.0
write enable    332.1  550.8  114.7  28.0   312.5  545.2  186.6  74.5
chip enable     450.1  615.6  123.6  33.5   295.6  534.5  185.3  70.5
read address    275.9  530.8  245.0  102.3  320.4  560.5  263.2  110.3
write address   404.9  598.5  209.7  76.5   340.0  569.9  242.5  94.2
read enable     351.1  556.6  244.7  93.3   368.7  572.0  259.5  101.0
read data       563.9  566.6  97.9   129.7  563.9  566.6  97.9   129.7
==============  =====  =====  =====  =====  =====  =====  =====  =====

The rest of this section reads the paths of run 27's lane, whose table had
the same groups and the same ordering of margins (write data the slowest BIST
group, hold at the macro inputs the tightest); its figures were not read again
on runs 56 and 62.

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
