# Pyramid and gradient unit

**Release 1.0, not signed off.** Release 1.0 is commit d6a88d7. Its figures
come from run 68, `make signoff` on a clean checkout of that commit, which
rebuilt runs 62 (`pyr_lane`), 60 (`pyr_gather`) and 67 (`pyr_top`) byte for
byte (`runs/release.rst`). `pyr_lane` and `pyr_gather` pass sign-off;
`pyr_top` is open on one item, IR drop, which is pending as a fault of the
sign-off command (`tool:`). The project's clock-path slew check fails at every
level and the top's utilization is below its target. See Status below and
`signoff/pending`.

## Status

The design is **not signed off**, and is released as 1.0 with the misses
listed (`doc/plan.rst`, Release 1.0). The RTL is frozen (`doc/plan.rst`, RTL
freeze); after freeze the top's stream input became a skid buffer
(`runs/tile_ready.rst`) and each lane's BIST controller and bus stations got a
core reset register of their own (`runs/closure3.rst`), each for a reason from
a report. Every level has been routed to GDS with clock trees, fill and an
ECO stage and has had a whole `signoff run` in the three modes at the slow,
typical and fast corners. **The lane is signed off**: `SIGNOFF PASS pyr_lane`
in run 62 (commit f47e9d1; +2.7 ps setup, +3.8 ps hold). **The gather is
signed off** as well: `SIGNOFF PASS pyr_gather` in run 60 (commit f8c5b99;
+5.2 ps setup, +3.3 ps hold). Both were signed off again on the same builds
after the top's RTL change. The top was rebuilt from synthesis on those
partitions (run 67, commit fd43798): it meets **+9.6 ps setup** and **+5.6 ps
hold**, its clock pins read at most 46.2 ps at the typical corner and its port
registers stand within 26.6 ps of the mean (44.4 ps allowed); routing, DRC,
LVS, electrical, power and every function check pass. Its sign-off is open
only on IR drop at the lanes' centres, a pending item marked `tool:` (sign-off
draws each lane's 73.24 mW on the lane's centre line and reads 4.17%;
`checks/ir_floorplan.sh` stands in for it and reads 1.35%). **Flat timing is
met** on the final netlists of runs 62, 60 and 67 with sign-off's parasitics:
+3.4 ps setup and +2.7 ps hold. The project's clock-path check (80 ps in the
SDC) and the top's utilization stay open in `signoff/pending` with their
figures and causes, and `runs/` records what was run (`runs/closure3.rst`).
Run 68, `make signoff` on a clean checkout of commit d6a88d7, rebuilt every
database of runs 62, 60 and 67 byte for byte and gave the same verdicts and
figures (`runs/release.rst`), so the figures of those runs in the table below
are release 1.0's.

![pyr_top, the whole die](runs/pyr_top_die.png)

*The whole die of `pyr_top` from run 67's final GDS, with the power grid and
fill left out (`flow/scripts/picture.py`, run on that GDS; `make picture` makes
it from the current one): M2 blue, M3 green, M4 red and the instances'
frames. The four lanes fill the corners with their ten macros (the white
frames) at the north and south edges, the gather stands in the centre column,
and the top's own cells lie in the two channels beside it and in the north and
south bands. `runs/pyr_top_route.png` is the same layout as the final stage
draws it, power grid included.*

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile build time | at most 700 cycles | 668 cycles | bench `+test=workload`, `FIGURE tile_cycles` |
| Gather latency without contention | 16 cycles | 16 on every uncontended request | bench `+test=workload`, `FIGURE gather_latency` |
| BIST of all 40 macros | at most 6,000 cycles | 2,939 cycles; on the final netlists of runs 62, 60 and 67, 40 of 40 pass alone and together in 2,934 cycles, and each of 40 injected faults is flagged on its own macro only | bench `+test=workload`; `checks/bist_results.sh`, `runs/bist.rst` |
| Coverage | 90% of lines and branches | at least 99.1% of lines and 100% of branches at every level | `signoff run`, coverage |
| Gate-level simulation | every bench run | 24 of 24 at every level | `signoff run`, gatesim |
| Lane size | about 22,000 cells | 21,162 synthesized, 25,017 standard cells routed | run 48 |
| Gather size | about 22,000 cells | 19,463 synthesized, 25,697 standard cells routed | run 60 |
| Top's own cells | about 10,000 | 10,451 synthesized with the skid buffer and the reset copies (9,975 before the skid buffer); 13,242 standard cells routed in run 67 | synthesis, run 67 |
| Core clock, slow corner, 5% OCV, 25 ps uncertainty | 888.9 ps with extracted parasitics | lane +2.7 ps (run 62; -4.5 ps on 4 endpoints in run 48); gather +5.2 ps (run 60; +5.4 ps in run 49); top +9.6 ps (run 67; -11.2 ps in run 64 at the core reset that one register drove across the die, +2.1 ps in run 58, -78.0 ps in run 38) | `signoff run` |
| Hold, every corner | met | lane +3.8 ps (run 62), gather +3.3 ps (run 60), top +5.6 ps (run 67; +1.1 ps in run 64, -6.7 ps in run 38) | `signoff run` |
| Flat timing across the levels | met | met in every mode: +3.4 ps setup at the slow corner and +2.7 ps hold at the fast corner (runs 62, 60 and 67; runs 62, 60 and 64: -35.6 ps setup on 3 endpoints; run 38: -81.6 ps and -13.4 ps) | `checks/flat_timing.sh` |
| Routing | clean | clean at every level (runs 62, 60, 67) | `signoff run`, routing |
| DRC (KLayout deck) | no class beyond a stock block's | pass at every level (runs 62, 60, 67); run 58's top had failed on 14 markers of M4.W.3 in lane 1's windows, the lane's 0.096 um M4 via plates, which the lane's own sampled windows had missed | `signoff run`, drc |
| LVS (pins traced through the GDS) | clean | pass at every level (runs 62, 60, 67) | `signoff run`, lvs |
| Outline | about 2:1, channels at most 12 um | 378.486 x 195.480 um (1.94:1), channels 10.10 um, bands 5.94 um | `checks/layout_targets.tcl` |
| Utilization | 54% | lane 56.8% (run 48), gather 63.8% (run 60) after routing; the top's own cells 32.5% (run 67; 33.8% in run 64) | `checks/layout_targets.tcl` |
| SLVT share | at most 35% of cells | lane 0.4% (run 62), gather 0.2% (run 60), top 0.4% (run 67) | `checks/layout_targets.tcl` |
| Clock-path slew (SDC limit) | 80 ps | lane 108.4 ps at the lower register file's clock pins, 4 pins over (run 48; 85.5 ps at one pin in run 44); gather 156.8 ps at the input of a split twin halfway to its registers, 18 pins over (run 60; 98.8 ps, 5 pins, with twins beside their leaf in run 49); top 125.3 ps at the slow corner and 129.7 ps at the fast corner at the input of a split twin on a clk_ring net driven across the north band, 64 pins over at the slow corner (run 67; 141.3 ps, 62 pins, in run 64; 178.9 ps in run 58; 147.7 ps in run 38; 80.9 ps, 3 pins, in the routed trial run 69 with the wide branches split, which missed flat setup by 4.0 ps and is not in the flow) | `checks/clock_slew.tcl` |
| Clock-pin slew at the typical corner | 60 ps | lane met (run 62); gather met (run 60, the split twins halfway to their registers; 7 of 4,190 pins over, up to 93.2 ps, in run 49); top met, 46.2 ps at worst (run 67; 65.2 ps on 3 ring registers in run 64); the top's port registers within 25.4, 25.1 and 26.6 ps of the mean at the slow, typical and fast corners against 44.4 ps (run 67; 47.6 ps in run 58) | `signoff run`, clocks |
| Static IR drop at the floorplan, workload's power | 0.5% in a partition, 2.5% at the top | lane 0.285% with the rows under its macro row cleared (0.326% before, 1.087% on run 27's grid), gather 0.217%, top 1.35% at the plan's bumps on the M8 and M9 pitch of 5.2 um | `checks/ir_floorplan.sh` |
| Static IR drop at the workload's power | 0.5% in a partition, 2.5% at the top | lane met (run 62, with the rows under its macro row cleared; 0.546% in run 44, 1.23% in run 27); gather met (run 60); top 4.17% on VDD and 3.78% on VSS at the lanes' centres fed at the bumps (run 67, as in runs 64 and 58), where sign-off draws each lane's current; its worst standard cell 2.3% (run 58); a pending item marked tool, the floorplan check standing in (2.26% fed over every M9 strap in run 38) | `signoff run`, ir |
| Workload power | reported | lane 73.2 mW (run 62), gather 16.3 mW (run 60), whole unit 318.0 mW (run 67, typical corner) | `signoff run`, power |
| Scan chains | at most 800 flops | lane 8 chains of 576 or 577, gather 6 of 698 or 699, top 43 chains, longest 711; every chain shifts on the final netlists (runs 62, 60, 67) | `checks/scan_shift.sh`, `runs/scan.rst` |
| Control outputs after reset (four-state simulation) | never unknown | 10 of 10 outputs known in every cycle | `checks/four_state.sh` |
| Memory paths with the test logic | meet the core clock | met in func and bist at the slow and fast corners, at least +176.2 ps setup and +15.1 ps hold (estimates on the typical-only macro views, run 62) | `checks/macro_paths.sh`, `runs/macro_paths.rst` |
| Mutants | caught by the benches | lane 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20 (run 67); every survivor is equivalent, with its reason, and one of an earlier draw is not | `signoff run`, mutants; `runs/mutants.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs side by side the reference model's proofs, the four-state
simulation of the control outputs after reset, `signoff run --only
lock,design,bench,coverage,mutants` at each level, the lane through global
placement with the floorplan and scan target check and its bad-input test,
the lane's IR-drop check at the floorplan with its bad-input test, and
`signoff run --early` on every level. It takes about 15 minutes.

`make signoff` builds every level to GDS (the partitions side by side, each
level at its own pinned thread count) and runs `signoff run --record` at each
level (the partitions side by side, then the top), which writes the figures to
`runs/signoff.csv`, then the project's own checks (`checks/signoff.sh`): four-state simulation,
floorplan targets, layout targets and clock-path slew, IR drop at the
floorplan, scan shift and March C- of every macro on the final netlists, flat
timing, the macro paths with the test logic, the partition budgets and the
timing excerpts in `runs/timing/`. It took about four and a half hours in
run 68, most of it the gather's detailed route.

`make handoff` writes each level's views from its final database to
`build/handoff/<level>/`: GDS, LEF abstract, Liberty at the slow, typical and
fast corners, the timing and LVS netlists, SPEF for each corner and the SDC of
each mode (`doc/integration.rst`, Hand-off views).

Stage targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `final` (all levels), or one stage of one level such as
`make pyr_lane-route`. The ECO stage swaps cell flavours on the routed
database, then sizes and repairs hold where the extracted wires still miss
(a buffer that its slew repair inserts gives way to a stronger driver of that
net, and a sized cell that the legalizer moves more than 2 um, or that stands
beside a pin the router cannot reach, takes back its old size and place), and
routes again the nets of the changed cells. The final stage
fills and streams its result. The top holds each bus station bit at the partition pin
that drives it through global placement, and its tree stage buffers long
signal wires on the placement's straight wires. Databases are written to
`build/<level>/`, one a stage, and a stage is run again when the content of
its inputs changes. Placement and earlier stages use `THREADS` (default 4)
threads, later stages the count pinned in `flow/<level>/backend.mk`, so runs
repeat exactly.

## Tools

The project needs the `signoff` command, which is the project's sign-off
judge, and the tools installed with this machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, whose cell and macro
views are read in place and not copied.

Where the `signoff` command cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the project's own
smallest check stands in. One such item is open: the top's static IR drop,
which sign-off reads at the lanes' centres, where it draws each lane's whole
current (runs 58, 64, 67 and 68, with sign-off 1.6d); `checks/ir_floorplan.sh`, which loads each partition's own
grid with its workload power per area, stands in for it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `gather/`, `top/`, and `sim/` the project's own simulation models of the three macros |
| `tb/` | the self-checking top-level testbench and the lane's own bench |
| `model/` | the Python reference model and the proof of the bank map |
| `tests/cases/` | test inputs the project writes, with their generator named in the bench |
| `constraints/` | SDC of each level, one file for the three modes |
| `flow/` | the flow's stage scripts and each level's settings |
| `checks/` | the project's own checks (floorplan and layout targets, clock slew, IR drop at the floorplan, scan shift, BIST results, four-state, flat timing, macro paths, budgets, timing excerpts), CI and `make signoff` drivers |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, review table, integration notes and the partition budgets |
| `runs/` | the run table, run records and layout pictures |
